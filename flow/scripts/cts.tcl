# Clock tree
set input $::env(FLOW_DIR)/scan.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
set_thread_count [expr {min($::env(THREADS), 4)}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Find the trace domain's gate and the register group gates
set gate ""
set group_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match u_power_control* [$inst getName]]} {
        if {$gate ne ""} {
            error "more than one trace clock gate: [$gate getName], [$inst getName]"
        }
        set gate $inst
    } else {
        lappend group_gates $inst
    }
}
if {$gate eq ""} {
    error "no trace clock gate in power_control"
}
puts "Register group gates: [llength $group_gates]"

# Place the trace clock gate on the middle of the region's north edge, on the always-on side
set region_box [lindex [[$block findRegion PD_TRACE] getBoundaries] 0]
set gate_x [expr {([$region_box xMin] + [$region_box xMax]) / 2}]
set gate_y [$region_box yMax]
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED

# Place each group gate at the centre of its registers
foreach group_gate $group_gates {
    set net [[$group_gate findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "clock gate [$group_gate getName] clocks nothing"
    }
    $group_gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $group_gate setPlacementStatus PLACED
}
legalize_domains
detailed_placement
$gate setPlacementStatus FIRM
foreach group_gate $group_gates {
    $group_gate setPlacementStatus FIRM
}
lassign [$gate getLocation] x y
puts [format "Trace clock gate %s at (%.3f, %.3f), region north edge at %.3f" [$gate getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$gate_y / double($dbu)}]]

# Move some loads of a clock net behind a strong buffer of their own
proc buffer_clock_loads {net loads location name} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $name]
    set buffered [odb::dbNet_create $block ${name}_out]
    $buffered setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Buffer the clock port and the clock gate right at their pins, and feed the
# gate from the port by a buffer of its own
# The port's driver and the ICGx1 otherwise drive long wires into their trees,
# and the gate would sit two levels down the always-on tree, which together
# cost about 150 ps of insertion delay at the slow corner.
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set gate_clock [$gate findITerm CLK]

# Halve a set of pins at the middle of the wider side of their box until
# each part holds at most limit pins and spans at most span database units
# Halving at the median instead split the 17 FTQ entries' gates into two
# clusters, one of which was fed from 140 um away.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_pins {pins limit {span 0}} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] == 1 || ([llength $pins] <= $limit && ($span == 0 || max($width, $height) <= $span))} {
        return [list $pins]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $pins]
    set values [lmap pin $sorted {lindex $pin $index}]
    set middle [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
    set half [llength [lsearch -all -exact -inline [lmap value $values {expr {$value <= $middle}}] 1]]
    if {$half == 0 || $half == [llength $sorted]} {
        set half [expr {[llength $sorted] / 2}]
    }
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_pins [lrange $sorted $half end] $limit $span]]
}

# Sort the group gates by the clock and domain that feed them
# Every group gate hangs from an ungated clock port, so no register sits
# behind two gates.
set ahb_net [[$block findBTerm ahb_clk] getNet]
set gate_clocks [dict create aon {} trace {} ahb {}]
set gate_clock_names [dict create]
foreach group_gate $group_gates {
    set pin [$group_gate findITerm CLK]
    if {[$pin getNet] eq $port_net} {
        dict lappend gate_clocks [expr {[cell_domain $group_gate] eq "trace" ? "trace" : "aon"}] $pin
        dict set gate_clock_names [$group_gate getName] core_clk
    } elseif {[$pin getNet] eq $ahb_net} {
        dict lappend gate_clocks ahb $pin
        dict set gate_clock_names [$group_gate getName] ahb_clk
    } else {
        error "clock gate [$group_gate getName] is not clocked from a clock port, but from [[$pin getNet] getName]"
    }
}
set always_on_loads [clock_loads $port_net]
foreach pin [concat [list $gate_clock] [dict get $gate_clocks aon] [dict get $gate_clocks trace]] {
    set always_on_loads [lsearch -all -inline -not -exact $always_on_loads $pin]
}
buffer_clock_loads $port_net $always_on_loads [list $port_x $port_y] clkbuf_port_core_clk
buffer_clock_loads $port_net [list $gate_clock] [list $port_x $port_y] clkbuf_port_trace_gate
set gate_net [[$gate findITerm GCLK] getNet]
buffer_clock_loads $gate_net [clock_loads $gate_net] [$gate getLocation] clkbuf_gate_trace_clock

# Drive each cluster of a clock net's loads from a buffer at the cluster's centre
proc buffer_clusters {net loads limit span master prefix} {
    global block
    set pins [lmap iterm $loads {concat [list $iterm] [pin_centre $iterm]}]
    set buffers {}
    foreach cluster [split_pins $pins $limit [expr {round($span * $::dbu)}]] {
        set xs [lmap pin $cluster {lindex $pin 1}]
        set ys [lmap pin $cluster {lindex $pin 2}]
        set index [incr ::cluster_count($prefix)]
        set buffer [odb::dbInst_create $block $master clkbuf_${prefix}_$index]
        set cluster_net [odb::dbNet_create $block clknet_${prefix}_$index]
        $cluster_net setSigType CLOCK
        foreach pin $cluster {
            [lindex $pin 0] disconnect
            [lindex $pin 0] connect $cluster_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $cluster_net
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    return $buffers
}

# Build a tree below a net level by level: buffers at clusters of its
# loads, then buffers at clusters of those, with twice the span at each level
# up, until the net drives at most CTS_BRANCH_SIZE loads
proc build_tree {net limit span master prefix} {
    set loads [clock_loads $net]
    set levels {}
    while {[llength $levels] == 0 || [llength $loads] > $::env(CTS_BRANCH_SIZE)} {
        if {[llength $levels] > 8} {
            error "the tree below [$net getName] does not narrow: [llength $loads] loads at level [llength $levels]"
        }
        set buffers [buffer_clusters $net $loads $limit $span $master ${prefix}_[llength $levels]]
        lappend levels $buffers
        set loads [lmap buffer $buffers {$buffer findITerm A}]
        set limit $::env(CTS_BRANCH_SIZE)
        set span [expr {2 * $span}]
        set master $::branch_master
    }
    return $levels
}

# Give each group gate one level of leaf buffers at its registers' clusters,
# driven from a strong buffer at the gate
# The tree builder would put a root buffer and three or four levels below
# every gate, which took the gated registers up to 70 ps past the ungated
# ones. An ICG driving the leaves' wires itself gave up to 185 ps of slew.
# BUFx4 leaves gave up to 75 ps of clock slew at TT over spread engine rows.
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
set branch_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 2]]
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set gate_leaves [dict create]
foreach group_gate $group_gates {
    set net [[$group_gate findITerm GCLK] getNet]
    set leaves [buffer_clusters $net [clock_loads $net] $::env(CTS_CLUSTER_SIZE) $::env(CTS_CLUSTER_DIAMETER) \
        $leaf_master gate_leaf]
    dict set gate_leaves [$group_gate getName] [llength $leaves]
    set index [dict size $gate_leaves]
    set gate_clock_net [odb::dbNet_create $block clknet_gate_root_$index]
    $gate_clock_net setSigType CLOCK
    [$group_gate findITerm GCLK] disconnect
    [$group_gate findITerm GCLK] connect $gate_clock_net
    set root [odb::dbInst_create $block $root_master clkbuf_gate_root_$index]
    [$root findITerm A] connect $gate_clock_net
    [$root findITerm Y] connect $net
    $root setLocation {*}[$group_gate getLocation]
    $root setPlacementStatus PLACED
}
puts "Leaf buffers below the group gates: $::cluster_count(gate_leaf)"

# Take the SRAM clock pins off the trees, to hang them on the register leaves afterwards
# The tree builder puts macros on a tree of their own, clocked well before the registers.
set sram_roots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "SRAM [$inst getName] has no clock"
    }
    lappend sram_roots [list $inst [$net getName]]
    $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_roots]"

# Build the trees of the ungated registers and of the group gates in the same way
# With 85% of the registers behind group gates, the tree builder clustered
# the sparse ungated ones into leaves far apart and hung up to 16 of them
# on one branch buffer, so that a trace-domain leaf sat 160 um from its
# branch and gave 67 ps of clock slew at TT, and its trees to the gates put
# some gates 60 ps after others. Here every leaf is at the same depth, near
# its registers and near the centre of the leaves that share its branch.
foreach root {clkbuf_port_core_clk clkbuf_gate_trace_clock} {
    set levels [build_tree [[[$block findInst $root] findITerm Y] getNet] $::env(CTS_CLUSTER_SIZE) \
        $::env(CTS_CLUSTER_DIAMETER) $leaf_master tree]
    puts "Tree below $root: [join [lmap level $levels {llength $level}] {, }] buffers from the leaves up"
}

# Feed the core clock's gates of each domain from a root buffer at the
# port, through a tree whose first level drives clusters of gates
set gate_roots {}
set root_gates [dict create]
foreach domain {aon trace} {
    set pins [dict get $gate_clocks $domain]
    if {![llength $pins]} {
        continue
    }
    set root [buffer_clock_loads $port_net $pins [list $port_x $port_y] clkbuf_port_gates_$domain]
    set levels [build_tree [[$root findITerm Y] getNet] $::env(CTS_BRANCH_SIZE) [expr {2 * $::env(CTS_CLUSTER_DIAMETER)}] \
        $branch_master gates_$domain]
    foreach buffer [lindex $levels 0] {
        lappend gate_roots [$buffer getName]
        dict set root_gates [$buffer getName] [lmap pin [clock_loads [[$buffer findITerm Y] getNet]] {[$pin getInst] getName}]
    }
    puts "Tree below clkbuf_port_gates_$domain: [join [lmap level $levels {llength $level}] {, }] buffers from the gates up"
}
assign_added_cells
legalize_domains
detailed_placement

# Build the trees from the clock buffers, which the resizer may not use
set clock_buffers [get_lib_cells [lmap kind {BUF CKINV HB INV} {subst {*/${kind}*_ASAP7_75t_$::env(CLOCK_TAG)}}]]
unset_dont_use $clock_buffers
# Build only the AHB clock's tree with the tree builder
clock_tree_synthesis \
    -clk_nets [$ahb_net getName] \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets
set_dont_use $clock_buffers

# Find the leaf nets of a tree, those that clock registers
proc tree_nets {root} {
    set nets [list $root]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc leaf_nets {root} {
    set leaves {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match {[SD]*} [[[$iterm getInst] getMaster] getName]]
                && [driver_of $net] ne ""} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# Bring the added clock buffers into their domains and legalize
assign_added_cells
legalize_domains
detailed_placement
check_placement -verbose

# Note the registers behind each group gate
set gated_registers [dict create]
set gate_registers [dict create]
foreach group_gate $group_gates {
    set gate_name [$group_gate getName]
    dict set gate_registers $gate_name {}
    foreach net [tree_nets [[$group_gate findITerm GCLK] getNet]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [$inst getMaster] ne "NULL"
                && ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    error "clock gate [$inst getName] sits behind clock gate $gate_name"
                }
                set name [string map {\\ ""} [$inst getName]]
                dict set gated_registers $name $gate_name
                dict lappend gate_registers $gate_name $name
            }
        }
    }
}
set sink_delays [dict create]

# Time against the built tree, with the port budgets measured from it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the insertion delay to every sink, SRAM clock pins included
# The delay of a sink is taken midway between its early and late arrivals,
# as sign-off takes clock latency, so the 5% timing derates stay out of it.
# The late arrival, derate included, is reported beside it.
proc sink_latencies {} {
    sta::worst_slack_cmd max
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[$pin instance] cell]
        if {[string match ICG* [$cell name]]} {
            continue
        }
        set name [string map {\\ ""} [sta::get_full_name [$pin instance]]]
        if {[string match fakeram* [$cell name]]} {
            set kind srams
        } elseif {[dict exists $::gated_registers $name]} {
            set kind gated_regs
        } elseif {[string match u_$::env(TRACE_MODULE)/* [sta::get_full_name $pin]]} {
            set kind trace_regs
        } else {
            set kind aon_regs
        }
        set vertex [lindex [$pin vertices] 0]
        set arrivals [dict create]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
                    continue
                }
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
                set key [list $clock $corner $side]
                if {![dict exists $arrivals $key]} {
                    dict set arrivals $key $time
                } else {
                    dict set arrivals $key [tcl::mathfunc::$side $time [dict get $arrivals $key]]
                }
            }
            $paths finish
        }
        dict for {key late} $arrivals {
            lassign $key clock corner side
            if {$side ne "max" || ![dict exists $arrivals [list $clock $corner min]]} {
                continue
            }
            set early [dict get $arrivals [list $clock $corner min]]
            dict lappend found "$clock $corner $kind" [list [expr {($early + $late) / 2}] $late]
            if {$corner eq "slow"} {
                dict set ::sink_delays $name [expr {($early + $late) / 2 * 1e12}]
            }
        }
    }
    return $found
}

proc report_insertion {file stage} {
    set worst 0.0
    puts $file $stage
    puts $file [format "%-9s %-6s %-10s %6s %8s %8s %8s %9s" clock corner sinks count "min ps" "mean ps" "max ps" "late ps"]
    dict for {key pairs} [sink_latencies] {
        lassign $key clock corner kind
        set times [lmap pair $pairs {lindex $pair 0}]
        set lates [lmap pair $pairs {lindex $pair 1}]
        set min [tcl::mathfunc::min {*}$times]
        set max [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $file [format "%-9s %-6s %-10s %6d %8.1f %8.1f %8.1f %9.1f" $clock $corner $kind [llength $times] \
            [expr {$min * 1e12}] [expr {$mean * 1e12}] [expr {$max * 1e12}] [expr {[tcl::mathfunc::max {*}$lates] * 1e12}]]
        if {$corner eq "slow"} {
            set worst [expr {max($worst, $max * 1e12)}]
        }
    }
    puts $file [format "worst insertion delay at the slow corner: %.1f ps (limit %s ps on the routed database, stop here %s ps)" \
        $worst $::env(CTS_MAX_INSERTION_PS) $::env(CTS_INSERTION_STOP_PS)]
    return $worst
}

proc mean_latency {latencies kind {clock core_clk}} {
    set times [lmap pair [dict get $latencies "$clock slow $kind"] {lindex $pair 0}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

proc mean_of {names} {
    set times {}
    foreach name $names {
        if {[dict exists $::sink_delays $name]} {
            lappend times [dict get $::sink_delays $name]
        }
    }
    if {[llength $times] == 0} {
        error "no clock arrival for [lindex $names 0] and the rest of its group"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Offsets of each group gate's registers from the ungated registers of its clock, in ps
proc gate_offsets {} {
    set latencies [sink_latencies]
    set offsets [dict create]
    dict for {gate_name names} $::gate_registers {
        set clock [dict get $::gate_clock_names $gate_name]
        dict set offsets $gate_name [expr {[mean_of $names] - [mean_latency $latencies aon_regs $clock]}]
    }
    return $offsets
}

# Put delay buffers in front of a clock pin
proc delay_clock_pin {inst term count prefix} {
    for {set i 0} {$i < $count} {incr i} {
        set pin [$inst findITerm $term]
        buffer_clock_loads [$pin getNet] [list $pin] [$inst getLocation] ${prefix}_$i
    }
}

proc legalize_clock_buffers {} {
    assign_added_cells
    legalize_domains
    detailed_placement
    estimate_parasitics -placement
}

# Collect the units to balance: each leaf of the ungated registers' trees,
# with its registers, and each group gate of the core clock
set units [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_tree_0_\d+$} [$inst getName]]} {
        set names {}
        foreach iterm [clock_loads [[$inst findITerm Y] getNet]] {
            lappend names [string map {\\ ""} [[$iterm getInst] getName]]
        }
        dict set units [$inst getName] [list $inst A $names]
    }
}
foreach group_gate $group_gates {
    if {[dict get $gate_clock_names [$group_gate getName]] eq "core_clk"} {
        dict set units [$group_gate getName] [list $group_gate CLK [dict get $gate_registers [$group_gate getName]]]
    }
}

set initial_offsets [gate_offsets]

# Set the target at a percentile of the units' arrivals, weighted by their
# registers, so that a few far leaves do not raise it for all
set weighted {}
dict for {name unit} $units {
    lassign $unit inst term names
    lappend weighted [list [mean_of $names] [llength $names]]
}
set weighted [lsort -real -index 0 $weighted]
set total [tcl::mathop::+ {*}[lmap pair $weighted {lindex $pair 1}]]
set count 0
foreach pair $weighted {
    incr count [lindex $pair 1]
    set target [lindex $pair 0]
    if {$count >= $total * $::env(CTS_BALANCE_PERCENTILE) / 100.0} {
        break
    }
}
puts [format "Balance target %.1f ps at the slow corner, the %s%% point of %d units" $target $::env(CTS_BALANCE_PERCENTILE) [dict size $units]]

# Aim a group gate's registers earlier than the target by CTS_GATE_EARLY_PS
# where the setup slack into them allows it
# Gated registers fed straight from ungated ones needed thousands of hold
# buffers when clocked a few ps after them.
set unit_targets [dict create]
dict for {name unit} $units {
    lassign $unit inst term names
    set early 0
    if {$term eq "CLK"} {
        set slack ""
        foreach register $names {
            set pin [get_pins -quiet $register/D]
            if {[llength $pin]} {
                set pin_slack [get_property $pin slack_max]
                if {$pin_slack ne "" && ($slack eq "" || $pin_slack < $slack)} {
                    set slack $pin_slack
                }
            }
        }
        if {$slack ne "" && $slack > $::env(CTS_GATE_EARLY_PS) + $::env(CTS_GATE_SETUP_KEEP_PS)} {
            set early $::env(CTS_GATE_EARLY_PS)
        }
    }
    dict set unit_targets $name [expr {$target - $early}]
}

# Give each gate root the delay that the gate of its cluster needing the least lacks
set step $::env(CTS_DELAY_STEP_PS)
foreach root $gate_roots {
    set needs [lmap gate_name [dict get $root_gates $root] {
        expr {[dict get $unit_targets $gate_name] - [mean_of [lindex [dict get $units $gate_name] 2]]}
    }]
    set least [tcl::mathfunc::min {*}$needs]
    set delays [expr {$least > 0 ? int($least / $step + 0.5) : 0}]
    puts [format "Gates under %s: %.1f ps short of their targets at least; %d delay buffers before it" $root $least $delays]
    delay_clock_pin [$block findInst $root] A $delays clkbuf_delay_$root
}
legalize_clock_buffers

# Give each unit the delay buffers that it still lacks
sink_latencies
set unit_delays [dict create]
set initial_arrivals [dict create]
dict for {name unit} $units {
    lassign $unit inst term names
    set arrival [mean_of $names]
    dict set initial_arrivals $name $arrival
    set need [expr {[dict get $unit_targets $name] - $arrival}]
    set delays [expr {$need > 0 ? int($need / $step + 0.5) : 0}]
    dict set unit_delays $name $delays
    regsub -all {[^A-Za-z0-9_]} $name _ suffix
    delay_clock_pin $inst $term $delays clkbuf_delay_$suffix
}
puts "Delay buffers before the units: [tcl::mathop::+ {*}[dict values $unit_delays]]"
legalize_clock_buffers

# Gates of the AHB clock: bring each up to the ungated registers of its clock
set gate_delays [dict create]
dict for {gate_name offset} [gate_offsets] {
    if {[dict exists $units $gate_name]} {
        dict set gate_delays $gate_name [dict get $unit_delays $gate_name]
        continue
    }
    set delays [expr {$offset < 0 ? int(-$offset / $step + 0.5) : 0}]
    dict set gate_delays $gate_name $delays
    regsub -all {[^A-Za-z0-9_]} $gate_name _ suffix
    delay_clock_pin [$block findInst $gate_name] CLK $delays clkbuf_delay_$suffix
}
legalize_clock_buffers

# Give the SRAMs branches of their own beside the register branches: each
# SRAM gets a leaf buffer at its clock pin, on a branch buffer at the middle
# of the SRAMs whose nearest register leaf hangs from the same net, fed from
# that net
# The SRAMs then sit at leaf depth, as the registers do. Their leaves hung
# straight on the nearest leaf's branch in run 19 put five trace banks on
# one branch net, whose leaves came 30 ps later.
proc branch_input {leaf} {
    set net [[$leaf findITerm A] getNet]
    set driver [[driver_of $net] getInst]
    while {[string match clkbuf_delay_* [$driver getName]]} {
        set net [[$driver findITerm A] getNet]
        set driver [[driver_of $net] getInst]
    }
    return [[$driver findITerm A] getNet]
}

set sram_groups [dict create]
foreach pair $sram_roots {
    lassign $pair inst root_name
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach net [leaf_nets [$block findNet $root_name]] {
        set driver [[driver_of $net] getInst]
        lassign [$driver getLocation] x y
        set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $driver]
        }
    }
    if {$best eq ""} {
        error "no leaf of $root_name for [$inst getName]"
    }
    dict lappend sram_groups [[branch_input [lindex $best 1]] getName] [list $inst $pin_x $pin_y [lindex $best 1]]
}
set file [open $reports/cts_sram_clocks.txt w]
set count 0
set group_index 0
dict for {net_name srams} $sram_groups {
    set xs [lmap sram $srams {lindex $sram 1}]
    set ys [lmap sram $srams {lindex $sram 2}]
    set branch [odb::dbInst_create $block $branch_master clkbuf_sram_branch_$group_index]
    set branch_net [odb::dbNet_create $block clknet_sram_branch_$group_index]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect [$block findNet $net_name]
    [$branch findITerm Y] connect $branch_net
    $branch setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $branch setPlacementStatus PLACED
    foreach sram $srams {
        lassign $sram inst pin_x pin_y leaf
        set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$count]
        set clock_net [odb::dbNet_create $block clknet_sram_$count]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $branch_net
        [$buffer findITerm Y] connect $clock_net
        [$inst findITerm clk] connect $clock_net
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        puts $file [format "%s: %s %s on %s from %s, nearest register leaf %s" [$inst getName] \
            [$leaf_master getName] [$buffer getName] [$branch getName] $net_name [$leaf getName]]
        incr count
    }
    incr group_index
}
close $file
legalize_clock_buffers

# Report each leaf of the ungated trees: registers, place, delay buffers and arrival
sink_latencies
set file [open $reports/cts_leaves.txt w]
puts $file [format "%-22s %9s %8s %8s %6s %9s %9s" leaf registers "x um" "y um" delays "tree ps" "final ps"]
dict for {name unit} $units {
    lassign $unit inst term names
    if {$term ne "A"} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $file [format "%-22s %9d %8.1f %8.1f %6d %9.1f %9.1f" $name [llength $names] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [dict get $unit_delays $name] [dict get $initial_arrivals $name] [mean_of $names]]
}
puts $file [format "Arrivals are the mean clock arrival of a leaf's registers at the slow corner, before its delay buffers (tree) and after them (final); target %.1f ps" $target]
close $file

# Report each group gate: its registers, place, delay buffers and offset
# A register's gate level counts the gates on its clock path from the port.
proc gate_levels {inst} {
    set levels 0
    set pin [$inst findITerm CLK]
    while {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set driver [driver_of [$pin getNet]]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            incr levels
            set pin [$inst findITerm CLK]
        } else {
            set pin [$inst findITerm A]
        }
    }
    return $levels
}

set final_offsets [gate_offsets]
set file [open $reports/cts_gates.txt w]
puts $file [format "%-58s %-5s %-8s %-18s %9s %6s %8s %8s %6s %8s %8s" gate domain clock cell registers leaves "x um" "y um" delays "tree ps" "final ps"]
foreach group_gate $group_gates {
    set gate_name [$group_gate getName]
    lassign [$group_gate getLocation] x y
    set clock [dict get $gate_clock_names $gate_name]
    puts $file [format "%-58s %-5s %-8s %-18s %9d %6d %8.1f %8.1f %6d %8.1f %8.1f" $gate_name [cell_domain $group_gate] $clock \
        [[$group_gate getMaster] getName] [llength [dict get $gate_registers $gate_name]] [dict get $gate_leaves $gate_name] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [dict get $gate_delays $gate_name] [dict get $initial_offsets $gate_name] [dict get $final_offsets $gate_name]]
}
set level_count [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]
        || [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
    }
    dict incr level_count [gate_levels $inst]
}
puts $file "Registers by gate levels on their clock path:"
foreach levels [lsort -integer [dict keys $level_count]] {
    puts $file [format "  %d gate levels: %d registers" $levels [dict get $level_count $levels]]
}
puts $file "Offsets are of the mean clock arrival of a gate's registers from that of the ungated always-on registers of its clock, at the slow corner, before the gates' delay buffers (tree) and after them (final)"
close $file
puts [exec cat $reports/cts_gates.txt]
if {[tcl::mathfunc::max {*}[dict keys $level_count]] > 1} {
    error "a register sits behind more than one clock gate"
}

# Clock the FTQ head data registers later, by buffers on their leaf nets
# They capture fetch_ready, whose input budget counts from the mean clock
# arrival, and their outputs go to the fetch port, which has time to spare.
set late_pins [dict create]
foreach inst [$block getInsts] {
    if {[regexp $::env(CTS_LATE_REGISTERS) [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            error "[$inst getName] has no clock pin on a net"
        }
        dict lappend late_pins [[$pin getNet] getName] [string map {\\ ""} "[$inst getName]/CLK"]
        dict lappend late_registers [[$pin getNet] getName] $inst
    }
}
if {[dict size $late_pins] == 0} {
    error "no register matches $::env(CTS_LATE_REGISTERS)"
}
set count 0
dict for {net pins} $late_pins {
    for {set i 0} {$i < $::env(CTS_LATE_BUFFERS)} {incr i} {
        insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [get_pins $pins] \
            -buffer_name clkbuf_late_${count}_$i -net_name clknet_late_${count}_$i
    }
    incr count
}
puts "Registers clocked late: [llength [concat {*}[dict values $late_pins]]] on $count leaf nets"
assign_added_cells
legalize_domains
detailed_placement
estimate_parasitics -placement

# Take the last late buffer off each leaf whose registers arrive more than
# CTS_LATE_LIMIT_PS after the mean clock arrival at any corner
# Sign-off holds every register on a port path within 5% of the period of
# that mean (55.55 ps), and the project's goal within 50 ps. Routing moved
# these registers by up to 5.5 ps against the tree's estimate in run 13, so
# the limit stays about twice that below the goal. The delay buffers come in
# steps of about 22 ps, so a leaf can land up to half a step over the balance
# target and still needs this.
proc late_offsets {late_pins} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set latency [dict create]
    dict for {pin corners} $pins {
        dict set latency [get_full_name $pin] $corners
    }
    set offsets [dict create]
    dict for {net names} $late_pins {
        set offset {}
        foreach name $names {
            dict for {corner time} [dict get $latency $name] {
                lappend offset [expr {($time - [dict get $means $corner]) * 1e12}]
            }
        }
        dict set offsets $net [tcl::mathfunc::max {*}$offset]
    }
    return $offsets
}

# The late buffer that drives a clock pin, if any
proc late_buffer {inst term} {
    set driver [driver_of [[$inst findITerm $term] getNet]]
    if {$driver ne "" && [string match clkbuf_late_* [[$driver getInst] getName]]} {
        return [$driver getInst]
    }
    return ""
}

proc remove_clock_buffer {buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

while 1 {
    set removed 0
    dict for {net offset} [late_offsets $late_pins] {
        set buffer [late_buffer [lindex [dict get $late_registers $net] 0] CLK]
        if {$offset > $::env(CTS_LATE_LIMIT_PS) && $buffer ne ""} {
            remove_clock_buffer $buffer
            incr removed
        }
    }
    if {$removed == 0} {
        break
    }
    puts "Late clock buffers removed: $removed"
    estimate_parasitics -placement
}

# Report each late leaf
set file [open $reports/cts_late_clocks.txt w]
puts $file [format "%-28s %9s %9s %9s" "leaf net" registers buffers "late ps"]
dict for {net offset} [late_offsets $late_pins] {
    set buffers 0
    set register [lindex [dict get $late_registers $net] 0]
    for {set buffer [late_buffer $register CLK]} {$buffer ne ""} {set buffer [late_buffer $buffer A]} {
        incr buffers
    }
    puts $file [format "%-28s %9d %9d %9.1f" $net [llength [dict get $late_pins $net]] $buffers $offset]
}
puts $file [format "limit %s ps after the mean clock arrival, at both corners" $::env(CTS_LATE_LIMIT_PS)]
close $file
reread_constraints

set file [open $reports/cts_insertion.txt w]
set worst [report_insertion $file "after the tree"]
close $file
puts [exec cat $reports/cts_insertion.txt]
if {$worst > $::env(CTS_INSERTION_STOP_PS)} {
    write_db $flow_dir/cts_failed.odb
    error [format "insertion delay %.1f ps is over the %s ps stop of the tree stage" $worst $::env(CTS_INSERTION_STOP_PS)]
}

set file [open $reports/cts_timing.txt w]
report_slack $file "after the tree"

# Stop here when the tree leaves setup far beyond what repair recovers, on
# more than a few paths
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
if {$setup_wns < -$::env(SETUP_STOP_PS) && $setup_tns < -100 * $::env(SETUP_STOP_PS)} {
    close $file
    report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -digits 1 \
        > $reports/cts_setup_paths.txt
    write_db $flow_dir/cts_failed.odb
    error [format "setup WNS %.1f ps at the slow corner after the tree, TNS %.0f ps, beyond what repair is given" \
        $setup_wns $setup_tns]
}

# Repair slew and load, the test controls included, then setup and hold at both corners
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
inputs_undriven
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
inputs_driven

# Legalize the repair buffers in their domains
assign_added_cells
legalize_domains
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_slack $file "after repair and legalization"
close $file
puts [exec cat $reports/cts_timing.txt]

set file [open $reports/cts_insertion.txt a]
set worst [report_insertion $file "after repair and legalization"]
close $file
if {$worst > $::env(CTS_INSERTION_STOP_PS)} {
    write_db $flow_dir/cts_failed.odb
    error [format "insertion delay %.1f ps is over the %s ps stop of the tree stage after repair" $worst $::env(CTS_INSERTION_STOP_PS)]
}
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -digits 1 \
    > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded -digits 1 \
    > $reports/cts_hold_paths.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
set file [open $reports/cts_clocks.txt w]
report_clock_figures $file "after the tree, placement estimate"
close $file
set file [open $reports/cts_hold_buffers.txt w]
report_hold_buffers $file "after the tree"
close $file
puts [exec cat $reports/cts_clocks.txt]

write_db $flow_dir/cts.odb
