# Routing of the nets that the ECO touched
set input $::env(FLOW_DIR)/place.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
source $::env(ECO_SCRIPTS)/routing.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
    -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Take the wires off a set of nets, which the detailed router then routes
# again along their guides
proc take_wires_off {nets} {
    global rerouted
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted [$net getName] 1
    }
}


# Take the wires off every signal and clock net, and route them all again
# from fresh guides
# Routed among release 1.2's wires, the touched nets left the same 15
# markers at pins beside them after every round, whether the rounds took the
# marked nets' wires off, every wire within 1.5 um, or moved the cells at the
# markers. The new cells and nets need guides of their own too, and the
# incremental global router of a new session routes no net whose pins stay
# in their grid cells. A trial that kept the untouched clock nets' wires left
# a data pin 0.5% over its capacitance limit, which a repair routed among
# the other wires could not clear. Cells stay where they are.
set rerouted [dict create]
set touched [split [string trim [exec cat $flow_dir/eco_nets.txt]] \n]
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} {
        error "touched net $name is not in the database"
    }
}
set nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
    }
}
take_wires_off $nets
pin_access
global_route -congestion_report_file $reports/eco_congestion.rpt -congestion_iterations 30 -verbose
set file [open $reports/eco_route.txt w]
puts $file "nets touched by the edits: [llength $touched]"
puts $file "nets routed again: [llength $nets]"

# Route in detail, in rounds
# The nets at markers that a round leaves are routed again in the next.
for {set round 1} {1} {incr round} {
    set report $reports/eco_route_$round.rpt
    detailed_route_retrying $report $::env(ECO_ROUTE_LOG) rerouted
    set markers [route_markers $report]
    puts $file "round $round: $markers markers"
    if {$markers == 0 || $round >= $::env(ECO_ROUTE_ROUNDS)} {
        break
    }
    set marked [marker_nets $report]
    puts $file "round $round: routing again [llength $marked] nets at the markers"
    take_wires_off $marked
}
set unrouted [expr {![design_is_routed]}]
check_antennas -report_file $reports/eco_antennas.rpt
puts $file "markers: $markers, unrouted: $unrouted"
set names [open $reports/eco_nets_rerouted.txt w]
puts $names [join [lsort [dict keys $rerouted]] \n]
close $names
if {$markers > 0 || $unrouted} {
    close $file
    write_db $flow_dir/eco_failed.odb
    error "the ECO's routing left $markers markers[expr {$unrouted ? " and unrouted nets" : ""}]"
}

# Extract and time the routed ECO
write_db $flow_dir/routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/routed.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/routed.spef
}
reread_constraints
report_slack $file "ECO routed, extracted"
close $file
puts [exec cat $reports/eco_route.txt]
