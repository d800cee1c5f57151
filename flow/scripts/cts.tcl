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

# Halve a set of pins along the wider side of their box until each part holds at most limit
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_pins {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_pins [lrange $sorted $half end] $limit]]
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
# Feed the core clock's gates from the port by one root buffer for each
# cluster of gates in a domain, so that a gate near the port is not
# clocked through the tree that reaches the farthest ones
set gate_roots {}
set root_gates [dict create]
foreach domain {aon trace} {
    set pins [lmap pin [dict get $gate_clocks $domain] {concat [list $pin] [pin_centre $pin]}]
    if {![llength $pins]} {
        continue
    }
    set index 0
    foreach cluster [split_pins $pins $::env(CTS_CLUSTER_SIZE)] {
        set name clkbuf_port_gates_${domain}_$index
        set loads [lmap pin $cluster {lindex $pin 0}]
        buffer_clock_loads $port_net $loads [list $port_x $port_y] $name
        lappend gate_roots $name
        dict set root_gates $name [lmap pin $loads {[$pin getInst] getName}]
        incr index
    }
}
set gate_net [[$gate findITerm GCLK] getNet]
buffer_clock_loads $gate_net [clock_loads $gate_net] [$gate getLocation] clkbuf_gate_trace_clock
assign_added_cells
legalize_domains
detailed_placement

# Fix the root buffers in place, since the tree builder moves a root driver to the middle of its tree
foreach name [concat {clkbuf_port_core_clk clkbuf_port_trace_gate clkbuf_gate_trace_clock} $gate_roots] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Give each group gate one level of leaf buffers, a cluster of registers each
# The tree builder would put a root buffer and three or four levels below
# every gate, which took the gated registers up to 70 ps past the ungated
# ones. Clusters come from halving the registers along the wider side of
# their box until each holds at most CTS_CLUSTER_SIZE.
# BUFx4 leaves gave up to 75 ps of clock slew at TT over spread engine rows
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
set gate_leaves [dict create]
set count 0
foreach group_gate $group_gates {
    set net [[$group_gate findITerm GCLK] getNet]
    set pins [lmap iterm [clock_loads $net] {concat [list $iterm] [pin_centre $iterm]}]
    set clusters [split_pins $pins $::env(CTS_CLUSTER_SIZE)]
    foreach cluster $clusters {
        set xs [lmap pin $cluster {lindex $pin 1}]
        set ys [lmap pin $cluster {lindex $pin 2}]
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set buffer [odb::dbInst_create $block $leaf_master clkbuf_gate_leaf_$count]
        set leaf_net [odb::dbNet_create $block clknet_gate_leaf_$count]
        $leaf_net setSigType CLOCK
        foreach pin $cluster {
            [lindex $pin 0] disconnect
            [lindex $pin 0] connect $leaf_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf_net
        $buffer setLocation {*}$centre
        $buffer setPlacementStatus PLACED
        incr count
    }
    dict set gate_leaves [$group_gate getName] [llength $clusters]

    # Drive the leaf buffers from a strong buffer at the gate
    # An ICG driving the leaves' wires itself gave up to 185 ps of slew and
    # 99 ps of delay.
    set gate_clock_net [odb::dbNet_create $block clknet_gate_root_[dict size $gate_leaves]]
    $gate_clock_net setSigType CLOCK
    [$group_gate findITerm GCLK] disconnect
    [$group_gate findITerm GCLK] connect $gate_clock_net
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_gate_root_[dict size $gate_leaves]]
    [$root findITerm A] connect $gate_clock_net
    [$root findITerm Y] connect $net
    $root setLocation {*}[$group_gate getLocation]
    $root setPlacementStatus PLACED
}
puts "Leaf buffers below the group gates: $count"
assign_added_cells
legalize_domains
detailed_placement

# Take the SRAM clock pins off the tree, to hang them on its leaves afterwards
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

# Build the trees from the clock buffers, which the resizer may not use
set clock_buffers [get_lib_cells [lmap kind {BUF CKINV HB INV} {subst {*/${kind}*_ASAP7_75t_$::env(CLOCK_TAG)}}]]
unset_dont_use $clock_buffers
# Name the nets to build, so that no tree goes above the port and gate buffers
# The gated branch is then not balanced by the tree builder, but by the steps below.
set tree_nets [list clkbuf_port_core_clk_out clkbuf_gate_trace_clock_out [$ahb_net getName]]
foreach name $gate_roots {
    lappend tree_nets ${name}_out
}
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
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

# Give each SRAM a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the nearest register leaf, so that it sits at leaf depth
set file [open $reports/cts_sram_clocks.txt w]
set count 0
foreach pair $sram_roots {
    lassign $pair inst root_name
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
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
    lassign $best d leaf
    set parent [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_$count"]
    set clock_net [odb::dbNet_create $block "clknet_sram_$count"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts $file [format "%s: %s %s on %s (root %s), beside leaf %s %.1f um away" [$inst getName] \
        [[$leaf getMaster] getName] [$buffer getName] [$parent getName] $root_name [$leaf getName] [expr {$d / double($dbu)}]]
    incr count
}
close $file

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

# Balance the gated branch against the always-on tree with delay buffers at
# the root of the earlier one
proc mean_latency {latencies kind {clock core_clk}} {
    set times [lmap pair [dict get $latencies "$clock slow $kind"] {lindex $pair 0}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

set latencies [sink_latencies]
set offset [expr {[mean_latency $latencies trace_regs] - [mean_latency $latencies aon_regs]}]
set early_root [expr {$offset > 0 ? "clkbuf_port_core_clk" : "clkbuf_port_trace_gate"}]
set step $::env(CTS_DELAY_STEP_PS)
set delays [expr {int(abs($offset) / $step + 0.5)}]
puts [format "Gated branch %.1f ps after the always-on tree; %d delay buffers before %s" $offset $delays $early_root]
set root [$block findInst $early_root]
for {set i 0} {$i < $delays} {incr i} {
    set input [$root findITerm A]
    set net [$input getNet]
    buffer_clock_loads $net [list $input] [$root getLocation] clkbuf_balance_$i
}
if {$delays} {
    assign_added_cells
    legalize_domains
    detailed_placement
    estimate_parasitics -placement
}

# Offsets of each group gate's registers from the ungated registers of its clock, in ps
proc gate_offsets {} {
    global gate_registers gated_registers block gate_clock_names
    set latencies [sink_latencies]
    set offsets [dict create]
    dict for {gate_name names} $gate_registers {
        set clock [dict get $::gate_clock_names $gate_name]
        set times {}
        foreach name $names {
            if {[dict exists $::sink_delays $name]} {
                lappend times [dict get $::sink_delays $name]
            }
        }
        if {[llength $times] == 0} {
            error "no clock arrival for the registers of $gate_name"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set offsets $gate_name [expr {$mean - [mean_latency $latencies aon_regs $clock]}]
    }
    return $offsets
}

# Put delay buffers in front of a clock pin
proc delay_clock_pin {inst term count prefix} {
    global block
    for {set i 0} {$i < $count} {incr i} {
        set pin [$inst findITerm $term]
        buffer_clock_loads [$pin getNet] [list $pin] [$inst getLocation] ${prefix}_$i
    }
}

# Balance the group gates against the ungated registers of their clock
# The gates' root buffer first takes the delay that the latest gate of its
# root lacks, and each gate then takes what it alone lacks, in steps of one
# delay buffer. A gate later than the rest cannot be made earlier here.
set initial_offsets [gate_offsets]
foreach root $gate_roots {
    set offsets [lmap gate_name [dict get $root_gates $root] {dict get $initial_offsets $gate_name}]
    set latest [tcl::mathfunc::max {*}$offsets]
    set delays [expr {$latest < 0 ? int(-$latest / $step + 0.5) : 0}]
    puts [format "Gates under %s: latest %.1f ps from the ungated registers; %d delay buffers before it" $root $latest $delays]
    delay_clock_pin [$block findInst $root] A $delays clkbuf_delay_$root
}
assign_added_cells
legalize_domains
detailed_placement
estimate_parasitics -placement
set gate_delays [dict create]
dict for {gate_name offset} [gate_offsets] {
    set delays [expr {$offset < 0 ? int(-$offset / $step + 0.5) : 0}]
    dict set gate_delays $gate_name $delays
    regsub -all {[^A-Za-z0-9_]} $gate_name _ suffix
    delay_clock_pin [$block findInst $gate_name] CLK $delays clkbuf_delay_$suffix
}
assign_added_cells
legalize_domains
detailed_placement
estimate_parasitics -placement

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

# Strengthen the branch buffer above each late leaf of the builder's trees
# With most registers behind group gates, the ungated ones are sparse, and a
# leaf far from its branch point clocked a retire port register of the trace
# domain 58.8 ps after the mean arrival, past the 55.55 ps port skew limit.
# Its branch buffer drove 16 leaves over 70 fF with 73 ps of slew. Moving
# the leaf a level up instead loaded that level and made the SRAM leaves
# 20 ps later. A leaf whose registers arrive more than CTS_LATE_LIMIT_PS
# after the mean at the slow corner gets its branch buffer swapped to the
# strongest clock buffer.
proc register_mean {} {
    set times [dict values $::sink_delays]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

sink_latencies
set mean [register_mean]
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_$::env(CLOCK_TAG)]
set strengthened {}
foreach root {clkbuf_port_core_clk_out clkbuf_gate_trace_clock_out} {
    foreach net [leaf_nets [$block findNet $root]] {
        set latest ""
        foreach iterm [$net getITerms] {
            set name [string map {\\ ""} [[$iterm getInst] getName]]
            if {![$iterm isOutputSignal] && [dict exists $::sink_delays $name]} {
                set time [dict get $::sink_delays $name]
                if {$latest eq "" || $time > $latest} {
                    set latest $time
                }
            }
        }
        if {$latest eq "" || $latest - $mean <= $::env(CTS_LATE_LIMIT_PS)} {
            continue
        }
        set leaf [[driver_of $net] getInst]
        set parent_driver [driver_of [[$leaf findITerm A] getNet]]
        if {$parent_driver eq ""} {
            continue
        }
        set branch [$parent_driver getInst]
        if {[string match clkbuf_port_* [$branch getName]] || [$branch getName] eq "clkbuf_gate_trace_clock"
            || [$branch getName] in $strengthened} {
            continue
        }
        $branch setPlacementStatus PLACED
        $branch swapMaster $strong
        lappend strengthened [$branch getName]
        puts [format "Leaf %s: registers up to %.1f ps after the mean %.1f ps; branch %s now %s" \
            [$leaf getName] [expr {$latest - $mean}] $mean [$branch getName] [$strong getName]]
    }
}
puts "Branch buffers strengthened above late leaves: [llength $strengthened]"
if {[llength $strengthened]} {
    detailed_placement
    estimate_parasitics -placement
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
# that mean. Routing moved these registers by up to 5.5 ps against the tree's
# estimate in run 13, so the limit stays about twice that below 55.55 ps.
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
repair_design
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

write_db $flow_dir/cts.odb
