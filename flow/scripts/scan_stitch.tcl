# Scan chain stitching
set input $::env(FLOW_DIR)/place.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
set_thread_count [expr {min($::env(THREADS), 4)}]

set db [ord::get_db]
set trace_prefix "u_$::env(TRACE_MODULE)/"
set aon_chains $::env(SCAN_AON_CHAINS)
set trace_chains $::env(SCAN_TRACE_CHAINS)
set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB\d)} [$master getName]]
}

# Follow a net back to the input port that drives it through buffers
proc port_behind {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Follow a clock pin back to its port, through buffers and clock gates, and
# return the port and the gates passed, nearest first
proc clock_source {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gates]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $gates]
}

# Number a point along a Hilbert curve over the die, so that a run of
# consecutive numbers is a compact patch of cells
proc hilbert_index {x y} {
    global die_x0 die_y0 die_span
    set side 1024
    set x [expr {min($side - 1, int(($x - $die_x0) * double($side) / $die_span))}]
    set y [expr {min($side - 1, int(($y - $die_y0) * double($side) / $die_span))}]
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc hilbert_order {insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [hilbert_index {*}[center $inst]] $inst]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# Shorten a path by turning every stretch whose turn saves wire (2-opt)
proc shorten_path {insts} {
    set count [llength $insts]
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set improved 1
    while {$improved} {
        set improved 0
        for {set i -1} {$i < $count - 2} {incr i} {
            set b [expr {$i + 1}]
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set d [expr {$j + 1}]
                set gain 0
                if {$i >= 0} {
                    set gain [expr {abs([lindex $xs $i] - [lindex $xs $b]) + abs([lindex $ys $i] - [lindex $ys $b]) \
                        - abs([lindex $xs $i] - [lindex $xs $j]) - abs([lindex $ys $i] - [lindex $ys $j])}]
                }
                if {$d < $count} {
                    incr gain [expr {abs([lindex $xs $j] - [lindex $xs $d]) + abs([lindex $ys $j] - [lindex $ys $d]) \
                        - abs([lindex $xs $b] - [lindex $xs $d]) - abs([lindex $ys $b] - [lindex $ys $d])}]
                }
                if {$gain > 0} {
                    set xs [lreplace $xs $b $j {*}[lreverse [lrange $xs $b $j]]]
                    set ys [lreplace $ys $b $j {*}[lreverse [lrange $ys $b $j]]]
                    set insts [lreplace $insts $b $j {*}[lreverse [lrange $insts $b $j]]]
                    set improved 1
                }
            }
        }
    }
    return $insts
}

# Cost a hop between two flops at two points by its wire, adding 1 m where
# it is over 20 um and either flop may not end a chain
proc hop_cost {source target from to} {
    set hop [distance $from $to]
    if {$hop > 20 * $::dbu && (![can_end $source] || ![can_end $target])} {
        incr hop [expr {1000000 * $::dbu}]
    }
    return $hop
}

# Only an ungated flop that may not end a chain is moved off a long hop
proc movable {inst} {
    global group_gate
    return [expr {$group_gate([$inst getName]) eq "" && ![can_end $inst]}]
}

# Keep the flops of each register group gate together in an ordered list
# The tree gives every group gate leaves of its own, which reach their flops
# up to 20 ps apart from the next gate's. Flops of interleaved groups (the
# FTQ entries, the fill queue entries) alternated gates along the curve, and
# each short hop between them needed a hold buffer on its scan input. The
# ungated flops keep their order, and each group, shortened, goes in either
# way round where it costs the least.
proc group_order {ordered} {
    global group_gate
    set sequence {}
    set members [dict create]
    foreach inst $ordered {
        set gate $group_gate([$inst getName])
        if {$gate eq ""} {
            lappend sequence [list $inst]
        } else {
            dict lappend members $gate $inst
        }
    }
    set heads [lmap item $sequence {center [lindex $item 0]}]
    set tails $heads

    # Insert the groups
    foreach gate [dict keys $members] {
        set group [shorten_path [dict get $members $gate]]
        set first [center [lindex $group 0]]
        set last [center [lindex $group end]]
        set best ""
        for {set i 0} {$i <= [llength $sequence]} {incr i} {
            foreach turn {0 1} {
                set path [expr {$turn ? [lreverse $group] : $group}]
                lassign [expr {$turn ? [list $last $first] : [list $first $last]}] head tail
                set cost 0
                if {$i > 0} {
                    set before [lindex $sequence $i-1 end]
                    incr cost [hop_cost $before [lindex $path 0] [lindex $tails $i-1] $head]
                }
                if {$i < [llength $sequence]} {
                    set after [lindex $sequence $i 0]
                    incr cost [hop_cost [lindex $path end] $after $tail [lindex $heads $i]]
                    if {$i > 0} {
                        incr cost [expr {-[hop_cost $before $after [lindex $tails $i-1] [lindex $heads $i]]}]
                    }
                }
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $i $turn]
                }
            }
        }
        lassign $best cost i turn
        if {$turn} {
            set group [lreverse $group]
            lassign [list $last $first] first last
        }
        set sequence [linsert $sequence $i $group]
        set heads [linsert $heads $i $first]
        set tails [linsert $tails $i $last]
    }
    set ordered [concat {*}$sequence]

    # Move each run of ungated flops that may not end a chain and meets a
    # long hop, left where the groups were taken out, to the place inside the
    # list where it costs the least
    # The list can still be turned, so a hop counts as starting on either of
    # its flops. Splitting a group counts as 100 um of wire, so that a run
    # goes into a group only where no other place is near.
    set limit [expr {20 * $::dbu}]
    set split [expr {100 * $::dbu}]
    set tried {}
    while {1} {
        set points [lmap inst $ordered {center $inst}]
        set found -1
        for {set k 0} {$k < [llength $ordered] - 1 && $found < 0} {incr k} {
            if {[distance [lindex $points $k] [lindex $points $k+1]] <= $limit} {
                continue
            }
            foreach index [list $k [expr {$k + 1}]] {
                set inst [lindex $ordered $index]
                if {[movable $inst] && $inst ni $tried} {
                    set found $index
                    break
                }
            }
        }
        if {$found < 0} {
            break
        }
        set first $found
        while {$first > 0 && [movable [lindex $ordered $first-1]]} {
            incr first -1
        }
        set last $found
        while {$last < [llength $ordered] - 1 && [movable [lindex $ordered $last+1]]} {
            incr last
        }
        set run [lrange $ordered $first $last]
        lappend tried {*}$run
        set ordered [lreplace $ordered $first $last]
        set points [lreplace $points $first $last]
        set best ""
        for {set i 1} {$i < [llength $ordered]} {incr i} {
            set before [lindex $ordered $i-1]
            set after [lindex $ordered $i]
            foreach path [list $run [lreverse $run]] {
                set cost [expr {[hop_cost $before [lindex $path 0] [lindex $points $i-1] [center [lindex $path 0]]] + \
                    [hop_cost [lindex $path end] $after [center [lindex $path end]] [lindex $points $i]] - \
                    [hop_cost $before $after [lindex $points $i-1] [lindex $points $i]]}]
                set gate $group_gate([$after getName])
                if {$gate ne "" && $gate eq $group_gate([$before getName])} {
                    incr cost $split
                }
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $i $path]
                }
            }
        }
        if {$best eq ""} {
            set best [list 0 $first $run]
        }
        lassign $best cost i path
        set ordered [linsert $ordered $i {*}$path]
    }
    return $ordered
}

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_span [expr {max([$die dx], [$die dy])}]

# Stop on a plain flop, which placement should have swapped for its scan twin
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "flop [$inst getName] is still a plain [[$inst getMaster] getName]"
    }
}

# Sort the scan flops by domain and clock
# A trace flop sits behind the domain's gate or a register group's gate, and
# an always-on flop behind no gate or an always-on group's gate, never behind
# two in series.
set flops(trace) {}
set flops(core) {}
set flops(ahb) {}
set first_stages {}
set gate_flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    lassign [clock_source [$inst findITerm CLK]] port gates
    if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_enable"} {
        error "scan flop $name has its SE pin off scan_enable"
    }
    if {[llength $gates] > 1} {
        error "scan flop $name is behind [llength $gates] clock gates in series: [join $gates {, }]"
    }
    set gate [lindex $gates 0]
    if {$gate ne ""} {
        dict incr gate_flops $gate
    }

    # Note the flop's register group gate, none behind the trace domain's gate, whose flops share the ungated leaves
    set group_gate($name) [expr {[string match $trace_prefix* $name] && ![string match $trace_prefix* $gate] ? "" : $gate}]
    if {[string match $trace_prefix* $name]} {
        if {$port ne "core_clk" || $gate eq ""} {
            error "trace flop $name is not on the gated core clock ($port)"
        }
        lappend flops(trace) $inst
    } elseif {[string match $trace_prefix* $gate]} {
        error "always-on flop $name is behind the trace domain's gate $gate"
    } elseif {$port eq "core_clk"} {
        lappend flops(core) $inst
    } elseif {$port eq "ahb_clk"} {
        lappend flops(ahb) $inst
    } else {
        error "flop $name is clocked from no known port"
    }

    # Mark synchronizer first stages, which no chain may end on
    if {[regexp {synchronizer[^/]*\.first_stage} $name]} {
        lappend first_stages $name
    }
}
puts [format "Scan flops: %d always-on on core_clk, %d always-on on ahb_clk, %d trace" \
    [llength $flops(core)] [llength $flops(ahb)] [llength $flops(trace)]]
puts "Synchronizer first stages: [llength $first_stages]"
foreach name $first_stages {
    puts "  $name"
}

# Report every clock gate by domain, with the net on its test enable and its flops
# Each gate's SE must come from the scan_enable port, so that every gate
# passes the clock while the chains shift.
set gate_faults {}
set gate_count 0
set file [open $reports/scan_gates.txt w]
puts $file [format "%-56s %-10s %-28s %6s" gate domain "SE net" flops]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gate_count
    set name [$inst getName]
    set domain [expr {[string match $trace_prefix* $name] ? "trace" : "always-on"}]
    set enable_net [[$inst findITerm SE] getNet]
    set enable_name [expr {$enable_net eq "NULL" ? "none" : [$enable_net getName]}]
    set fanout [expr {[dict exists $gate_flops $name] ? [dict get $gate_flops $name] : 0}]
    puts $file [format "%-56s %-10s %-28s %6d" $name $domain $enable_name $fanout]
    if {$enable_net eq "NULL" || [port_behind $enable_net] ne "scan_enable"} {
        lappend gate_faults "clock gate $name has SE on $enable_name, not on the scan_enable port"
    }
    lassign [clock_source [$inst findITerm CLK]] port upstream
    if {[llength $upstream]} {
        lappend gate_faults "clock gate $name is clocked through [join $upstream {, }], gates in series"
    }
    if {$port eq ""} {
        lappend gate_faults "clock gate $name is clocked from no port"
    }
}
puts $file "clock gates: $gate_count, flops behind them: [tcl::mathop::+ 0 {*}[dict values $gate_flops]]"
close $file
puts [exec cat $reports/scan_gates.txt]
if {[llength $gate_faults]} {
    error "[llength $gate_faults] clock gate faults: [join $gate_faults {; }]"
}

# Choose which flops may end a chain
# The last flop's output net also carries the branch to its scan output gate
# at the west edge. Runs 14 and 15 ended a trace chain on select.start_tag[1],
# and the 90 um branch to its clamp lay on the worst setup path. So no chain
# ends on a register of the next-fetch loop (target_select's registers, the
# trace domain's lookup and hit registers) or on a flop with less than a
# quarter of the clock period of setup slack at its output.
set loop_registers {^(u_target_select\.|prediction_(start|history)\W|u_trace_domain/(select\.|parity_q\W|path_tag_q\W|history_q\W|hit_))}
set end_slack [expr {$::env(CLOCK_PERIOD_PS) / 4.0}]
estimate_parasitics -placement

proc can_end {inst} {
    global first_stages loop_registers end_slack end_allowed
    set name [$inst getName]
    if {![info exists end_allowed($name)]} {
        set end_allowed($name) [expr {$name ni $first_stages && ![regexp $loop_registers $name] && \
            [get_property [get_pins $name/QN] slack_max] >= $end_slack}]
    }
    return $end_allowed($name)
}

set loop_count 0
foreach inst [concat $flops(core) $flops(ahb) $flops(trace)] {
    incr loop_count [regexp $loop_registers [$inst getName]]
}
puts [format "Chain ends: never on the %d loop registers, nor below %.1f ps of setup slack" $loop_count $end_slack]

# Split a domain's flop count into chains of equal length within one flop
proc chain_lengths {total count} {
    set lengths {}
    for {set i 0} {$i < $count} {incr i} {
        lappend lengths [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
    }
    return $lengths
}

# Cut an ordered list into runs of the given lengths
proc cut_runs {items lengths} {
    set runs {}
    set start 0
    foreach length $lengths {
        lappend runs [lrange $items $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $runs
}

# Plan the always-on chains: core_clk flops along the curve, each register
# group together, then the AHB flops at the end of the chain whose core part
# ends nearest to them
set aon_total [expr {[llength $flops(core)] + [llength $flops(ahb)]}]
set aon_lengths [chain_lengths $aon_total $aon_chains]
set ahb_count [llength $flops(ahb)]
if {$ahb_count > [lindex $aon_lengths end]} {
    error "$ahb_count ahb_clk flops do not fit at the end of one always-on chain"
}
set core_order [group_order [hilbert_order $flops(core)]]
set ahb_order [group_order [hilbert_order $flops(ahb)]]

set best_cost ""
for {set k 0} {$k < $aon_chains} {incr k} {
    set core_lengths $aon_lengths
    lset core_lengths $k [expr {[lindex $aon_lengths $k] - $ahb_count}]
    set runs [cut_runs $core_order $core_lengths]
    set run [lindex $runs $k]
    if {![llength $run] || !$ahb_count} {
        set cost 0
    } else {
        set ends [list [center [lindex $run 0]] [center [lindex $run end]]]
        set tail [list [center [lindex $ahb_order 0]] [center [lindex $ahb_order end]]]
        set cost ""
        foreach a $ends {
            foreach b $tail {
                set d [distance $a $b]
                if {$cost eq "" || $d < $cost} {
                    set cost $d
                }
            }
        }
    }
    if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set ahb_chain $k
        set aon_runs $runs
    }
}

# Turn the AHB chain's core run so that it ends next to the AHB flops, and
# the AHB flops so that they start next to it
proc orient_run {run toward} {
    if {![llength $run]} {
        return $run
    }
    if {[distance [center [lindex $run 0]] $toward] < [distance [center [lindex $run end]] $toward]} {
        return [lreverse $run]
    }
    return $run
}

if {$ahb_count} {
    set core_run [lindex $aon_runs $ahb_chain]
    set ahb_middle [center [lindex $ahb_order [expr {$ahb_count / 2}]]]
    set core_run [orient_run $core_run $ahb_middle]
    if {[llength $core_run]} {
        set ahb_order [lreverse [orient_run $ahb_order [center [lindex $core_run end]]]]
    }
    lset aon_runs $ahb_chain [concat $core_run $ahb_order]
}

# Plan the trace chains as loops that leave and return at the region's west
# edge, next to their ports
# The region reaches 200 um east of the ports, and a chain that ended out
# there missed the output budget of its scan port by over 100 ps.
proc sweep_order {insts east} {
    set column [expr {4 * $::dbu}]
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set index [expr {$x / $column}]
        set height [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list [expr {$east ? $index : -$index}] $height $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc loop_runs {insts lengths} {
    global group_gate
    set heights [dict create]
    foreach inst $insts {
        set gate $group_gate([$inst getName])
        if {$gate ne ""} {
            dict lappend heights $gate [lindex [center $inst] 1]
        }
    }

    # Band a group at the height of its middle flop, so that one band takes it whole
    set middles [dict map {gate values} $heights {
        lindex [lsort -integer $values] [expr {[llength $values] / 2}]
    }]
    set by_height {}
    foreach inst $insts {
        set height [lindex [center $inst] 1]
        set gate $group_gate([$inst getName])
        set band_height [expr {$gate eq "" ? $height : [dict get $middles $gate]}]
        lappend by_height [list $band_height $height $inst]
    }
    set ordered [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $by_height]] {lindex $entry 2}]
    set runs {}
    foreach band [cut_runs $ordered $lengths] {
        set half [expr {[llength $band] / 2}]
        set out [sweep_order [lrange $band 0 [expr {$half - 1}]] 1]
        set back [sweep_order [lrange $band $half end] 0]
        lappend runs [group_order [concat $out $back]]
    }
    return $runs
}

set trace_runs [loop_runs $flops(trace) [chain_lengths [llength $flops(trace)] $trace_chains]]

# Find the point where a scan output's wire leaves the chain: the gate that
# drives the port, through buffers, or else the port itself
proc output_point {port_name} {
    global block
    set bterm [$block findBTerm $port_name]
    set driver [driver_of [$bterm getNet]]
    while {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    }
    if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return [port_center $bterm]
    }
    return [center [$driver getInst]]
}

# Pair each run with the port pair that costs the least wire, and turn it to match
# The scan input's wire is a net of its own, while the scan output's wire
# hangs on the last flop's output, so the output end counts double.
proc assign_ports {runs in_pattern out_pattern fixed_tail} {
    global block
    set count [llength $runs]
    set free {}
    for {set i 0} {$i < $count} {incr i} {
        lappend free $i
    }
    set assigned [lrepeat $count {}]
    set order {}
    for {set r 0} {$r < $count} {incr r} {
        lappend order [list [llength [lindex $runs $r]] $r]
    }
    foreach pair [lsort -integer -decreasing -index 0 $order] {
        set r [lindex $pair 1]
        set run [lindex $runs $r]
        set best ""
        foreach i $free {
            set in_point [port_center [$block findBTerm [format $in_pattern $i]]]
            set out_point [output_point [format $out_pattern $i]]
            set turns {0 1}
            if {$r == $fixed_tail} {
                set turns {0}
            }
            foreach turn $turns {
                set path [expr {$turn ? [lreverse $run] : $run}]
                set cost [expr {[distance $in_point [center [lindex $path 0]]] + \
                    2 * [distance $out_point [center [lindex $path end]]]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $i $path]
                }
            }
        }
        lassign $best cost port path
        lset assigned $port $path
        set free [lsearch -all -inline -not -exact $free $port]
    }
    return $assigned
}

set aon_plan [assign_ports $aon_runs {scan_aon_in[%d]} {scan_aon_out[%d]} $ahb_chain]
set trace_plan [assign_ports $trace_runs {scan_trace_in[%d]} {scan_trace_out[%d]} -1]

# End each chain on the flop nearest its output gate that may end a chain,
# from the chain's last 32 flops on the last flop's clock, or from further
# back where none of those may end it, and turn the tail from that flop on
proc end_chain {path out_port} {
    set point [output_point $out_port]
    set last [expr {[llength $path] - 1}]
    set clock [lindex [clock_source [[lindex $path end] findITerm CLK]] 0]
    set best ""
    for {set i $last} {$i >= 0} {incr i -1} {
        set flop [lindex $path $i]
        if {[lindex [clock_source [$flop findITerm CLK]] 0] ne $clock} {
            break
        }
        if {$best ne "" && $last - $i >= 32} {
            break
        }
        if {[can_end $flop]} {
            set gap [distance [center $flop] $point]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $i $gap]
            }
        }
    }
    if {$best eq ""} {
        error "$out_port: no flop on $clock at the end of its chain may end it"
    }
    lassign $best i gap
    set flop [lindex $path $i]
    set slack [get_property [get_pins [$flop getName]/QN] slack_max]
    set note [format "ends on %s with %d later flops turned back, %.1f um from the output gate, setup slack %.1f ps" \
        [$flop getName] [expr {$last - $i}] [expr {$gap / double($::dbu)}] $slack]
    return [list [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i end]]] $note]
}

# Start every long hop inside a chain on a flop that may end a chain
# A hop longer than 20 um, where the curve or the sweep jumps a gap or a
# chain's tail was turned, loads its source flop's output net as the scan
# output does. The run before such a hop is turned from a flop within 32
# places on the same clock whose own hop then takes the long one, choosing
# the turn that adds the least wire.
proc guard_hops {path label} {
    set limit [expr {20 * $::dbu}]
    for {set k 0} {$k < [llength $path] - 1} {incr k} {
        set source [lindex $path $k]
        set target [center [lindex $path [expr {$k + 1}]]]
        set hop [distance [center $source] $target]
        if {$hop <= $limit || [can_end $source]} {
            continue
        }
        set clock [lindex [clock_source [$source findITerm CLK]] 0]
        set best ""
        for {set j [expr {$k - 1}]} {$j >= 0 && $k - $j <= 32} {incr j -1} {
            set flop [lindex $path $j]
            if {[lindex [clock_source [$flop findITerm CLK]] 0] ne $clock} {
                break
            }

            # Stop where a hop inside the turned run would start on a flop that may not end a chain
            set inner [lindex $path [expr {$j + 1}]]
            if {[distance [center $inner] [center $flop]] > $limit && ![can_end $inner]} {
                break
            }
            if {![can_end $flop]} {
                continue
            }
            set cost [distance [center $flop] $target]
            if {$j > 0} {
                set before [lindex $path [expr {$j - 1}]]
                set join [distance [center $before] [center $source]]
                if {$join > $limit && ![can_end $before]} {
                    continue
                }
                incr cost $join
            }
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $j $cost]
            }
        }
        if {$best eq ""} {
            continue
        }
        set j [lindex $best 0]
        set path [concat [lrange $path 0 [expr {$j - 1}]] [lreverse [lrange $path $j $k]] [lrange $path [expr {$k + 1}] end]]
        puts [format "%s: hop of %.1f um from %s moved to %s" $label [expr {$hop / double($::dbu)}] \
            [$source getName] [[lindex $path $k] getName]]
    }

    # Report the long hops that no turn could move
    for {set k 0} {$k < [llength $path] - 1} {incr k} {
        set source [lindex $path $k]
        set hop [distance [center $source] [center [lindex $path [expr {$k + 1}]]]]
        if {$hop > $limit && ![can_end $source]} {
            puts [format "%s: hop of %.1f um from %s left" $label [expr {$hop / double($::dbu)}] [$source getName]]
        }
    }
    return $path
}

# Choose each chain's end, then move its long hops
foreach plan {aon_plan trace_plan} kind {aon trace} {
    for {set i 0} {$i < [llength [set $plan]]} {incr i} {
        lassign [end_chain [lindex [set $plan] $i] "scan_${kind}_out\[$i\]"] path note
        lset $plan $i [guard_hops $path "scan_${kind}_in\[$i\]"]
        set end_notes(scan_${kind}_out\[$i\]) $note
        puts "scan_${kind}_out\[$i\] $note"
    }
}

proc net_of {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc join_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Place a port buffer between two nets, at the port
proc add_port_buffer {bterm input_net output_net} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master "scan_port_buffer_[regsub -all {\W} [$bterm getName] _]"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    lassign [port_center $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Put the chain's last flop on the data input of the gate that drives its
# scan output port: an isolation clamp for the trace chains, a test-mode gate
# for the always-on ones. The netlist ties those inputs low.
proc drive_port {port_name source_net} {
    global block
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    set story "port"
    while {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
        set buffer [$driver getInst]
        set input_pin [$buffer findITerm A]
        set upstream [$input_pin getNet]
        set upstream_driver [expr {$upstream eq "NULL" ? "" : [driver_of $upstream]}]
        if {$upstream_driver eq "" || [string match TIE* [[[$upstream_driver getInst] getMaster] getName]]} {
            append story " <- [[$buffer getMaster] getName] [$buffer getName] <- tie-off"
            join_pin $input_pin $source_net
            lassign [port_center $bterm] x y
            $buffer setLocation $x $y
            return "$story; buffer rewired and moved to the port"
        }
        append story " <- [[$buffer getMaster] getName] [$buffer getName]"
        set driver $upstream_driver
        set port_net $upstream
    }
    if {$driver ne "" && [regexp {^u_(isolation_clamp_scan|scan_output_gate)\.} [[$driver getInst] getName]]} {
        set gate [$driver getInst]
        append story " <- [[$gate getMaster] getName] [$gate getName]"
        join_pin [$gate findITerm A] $source_net
        append story "; gate data input rewired"

        # Buffer the port, which placement left alone while the gate's data input was tied
        if {$port_net eq [$bterm getNet]} {
            if {[llength [$port_net getITerms]] != 1} {
                error "$port_name shares its net with other pins"
            }
            set inner [odb::dbNet_create $block "[regsub -all {\W} $port_name _]_gated"]
            $driver disconnect
            $driver connect $inner
            add_port_buffer $bterm $inner $port_net
            append story "; new port buffer"
        }
        return $story
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        append story " <- [[$inst getMaster] getName] [$inst getName]"
        $driver disconnect
    }
    add_port_buffer $bterm $source_net $port_net
    return "$story; new port buffer"
}

# Stitch a chain from its scan input port through its flops
# Find the net behind the scan input's port buffer, adding the buffer if the port has none
proc port_input_net {port_name} {
    global block
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
        set out [[[lindex $loads 0] getInst] findITerm Y]
        if {[$out getNet] eq "NULL"} {
            $out connect [odb::dbNet_create $block "${port_name}_buffered"]
        }
        return [$out getNet]
    }
    if {[llength $loads]} {
        error "scan input $port_name already drives [llength $loads] pins"
    }
    set buffered [odb::dbNet_create $block "[regsub -all {\W} $port_name _]_buffered"]
    add_port_buffer $bterm $net $buffered
    return $buffered
}

proc stitch {path in_port label} {
    global block latch_master
    set net [port_input_net $in_port]
    set previous ""
    set latches 0
    foreach flop $path {
        set port [lindex [clock_source [$flop findITerm CLK]] 0]
        if {$previous ne "" && $port ne [lindex [clock_source [$previous findITerm CLK]] 0]} {
            # Hold the data across the clock change with a low-transparent latch
            # on the launching clock, so the capturing flop sees it half a cycle late
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${label}_$latches"]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            set net [net_of [$latch findITerm Q]]
            incr latches
        }
        join_pin [$flop findITerm SI] $net
        set net [net_of [$flop findITerm QN]]
        set previous $flop
    }
    return [list $net $latches]
}

set file [open $reports/scan_stitch.log w]
for {set i 0} {$i < $aon_chains} {incr i} {
    lassign [stitch [lindex $aon_plan $i] "scan_aon_in\[$i\]" aon_$i] end latches
    set story [drive_port "scan_aon_out\[$i\]" $end]
    if {![string match "*u_scan_output_gate.*gate data input rewired*" $story]} {
        error "scan_aon_out\[$i\] is not driven by a test-mode gate: $story"
    }
    puts $file "scan_aon_out\[$i\]: $story; lockup latches $latches; $end_notes(scan_aon_out\[$i\])"
}
for {set i 0} {$i < $trace_chains} {incr i} {
    set path [lindex $trace_plan $i]
    lassign [stitch $path "scan_trace_in\[$i\]" trace_$i] end latches

    # The chain ends on the data input of the port's isolation clamp
    set story [drive_port "scan_trace_out\[$i\]" $end]
    if {![string match "*u_isolation_clamp_scan.*gate data input rewired*" $story]} {
        error "scan_trace_out\[$i\] is not driven by an isolation clamp: $story"
    }
    puts $file "scan_trace_out\[$i\]: $story; $end_notes(scan_trace_out\[$i\])"
}
close $file

# Drop tie-offs that no longer drive anything
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
            break
        }
    }
}
puts "Unused tie cells removed: $removed"

# Buffer the long scan nets to the ports and across the domains
estimate_parasitics -placement
repair_design

# Legalize the new cells on their own domain's rows
assign_added_cells
legalize_domains
detailed_placement
check_placement -verbose
connect_supplies

# Trace every chain from its scan input to its scan output
# The next element is the one scan pin or scan output port behind the net,
# through buffers, inverters, the isolation clamps and the test-mode gates.
proc next_scan_element {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net clamps
        set queue [lrange $queue 1 end]
        if {[$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_* [$bterm getName]]} {
                lappend found [list port $bterm $clamps]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                lappend found [list flop $inst $clamps]
            } elseif {$pin eq "D" && [string match DLL* $master]} {
                lappend found [list latch $inst $clamps]
            } elseif {[regexp {^(BUF|INV|HB)} $master] || ($pin eq "A" && [regexp {^u_(isolation_clamp|scan_output_gate)} [$inst getName]])} {
                set through [expr {$clamps + [string match u_isolation_clamp* [$inst getName]]}]
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue [list $out $through]
                }
            }
        }
    }
    return $found
}

proc trace_chain {in_port out_port} {
    global block trace_prefix first_stages loop_registers dbu
    set net [[$block findBTerm $in_port] getNet]
    set flops 0
    set latches 0
    set clamps 0
    set domains {}
    set clocks {}
    set last ""
    set point [port_center [$block findBTerm $in_port]]
    set length 0
    while {1} {
        set found [next_scan_element $net]
        if {[llength $found] != 1} {
            error "$in_port: net [$net getName] leads to [llength $found] scan elements"
        }
        lassign [lindex $found 0] kind object through
        incr clamps $through
        if {$kind eq "port"} {
            if {[$object getName] ne $out_port} {
                error "$in_port reaches [$object getName] instead of $out_port"
            }
            set out_length [distance $point [port_center $object]]
            incr length $out_length
            break
        }
        if {$kind eq "flop"} {
            incr flops
            set domain [expr {[string match $trace_prefix* [$object getName]] ? "trace" : "always-on"}]
            # A gated branch is the same clock, balanced by the tree, so only
            # a change of port needs a lockup latch
            set clock [lindex [clock_source [$object findITerm CLK]] 0]
            incr length [distance $point [center $object]]
            set point [center $object]
            if {[lindex $domains end] ne $domain} {
                lappend domains $domain
            }
            if {[lindex $clocks end] ne $clock} {
                if {[llength $clocks] && $latches < [llength $clocks]} {
                    error "$in_port changes clock at [$object getName] without a lockup latch"
                }
                lappend clocks $clock
            }
            set last [$object getName]
            set net [[$object findITerm QN] getNet]
        } else {
            incr latches
            set net [[$object findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            error "$in_port ends open at [$object getName]"
        }
    }
    if {[llength $domains] != 1} {
        error "$in_port crosses power domains: $domains"
    }
    if {$last in $first_stages} {
        error "$in_port ends on the synchronizer first stage $last"
    }
    if {[regexp $loop_registers $last]} {
        error "$in_port ends on the loop register $last"
    }
    return [list $flops [lindex $domains 0] $clocks $latches $clamps [expr {$length / double($dbu)}] \
        [expr {$out_length / double($dbu)}]]
}

set file [open $reports/scan_chains.txt w]
puts $file [format "%-18s %-18s %-10s %6s %8s %7s %10s %7s  %s" "scan input" "scan output" domain flops latches clamps \
    "length um" "out um" clocks]
set lengths(always-on) {}
set lengths(trace) {}
foreach {kind count} [list aon $aon_chains trace $trace_chains] {
    for {set i 0} {$i < $count} {incr i} {
        set in_port "scan_${kind}_in\[$i\]"
        set out_port "scan_${kind}_out\[$i\]"
        lassign [trace_chain $in_port $out_port] flop_count domain clocks latches clamps length out_length
        if {($kind eq "trace") != ($domain eq "trace")} {
            error "$in_port holds $domain flops"
        }
        if {$kind eq "trace" && $clamps != 1} {
            error "$out_port passes $clamps isolation clamps"
        }
        lappend lengths($domain) $flop_count
        puts $file [format "%-18s %-18s %-10s %6d %8d %7d %10.0f %7.1f  %s" $in_port $out_port $domain $flop_count \
            $latches $clamps $length $out_length [join $clocks " -> "]]
    }
}
set stitched 0
foreach domain {always-on trace} {
    set sorted [lsort -integer $lengths($domain)]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    puts $file [format "%s chains: %d, lengths %d to %d" $domain [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
    if {$spread > 1} {
        error "$domain chain lengths differ by $spread flops"
    }
    incr stitched [tcl::mathop::+ {*}$sorted]
}
set total [expr {[llength $flops(core)] + [llength $flops(ahb)] + [llength $flops(trace)]}]
puts $file "flops stitched: $stitched of $total"
close $file
if {$stitched != $total} {
    error "$stitched of $total scan flops are on chains"
}
puts [exec cat $reports/scan_chains.txt]

write_db $flow_dir/scan.odb
