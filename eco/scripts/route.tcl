# Routing of the nets that the ECO touched
set input $::env(FLOW_DIR)/place.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
source $::env(ECO_SCRIPTS)/routing.tcl
set_propagated_clock [all_clocks]

set_eco_routing_layers

# Take the wires off every signal net and the touched clock nets, and route
# them again from fresh guides; the touched nets are those of the reset
# edits and of the cells that joined the trace domain
# Routed among release 1.2's wires, the touched nets left the same 15
# markers at pins beside them after every round, whether the rounds took the
# marked nets' wires off, every wire within 1.5 um, or moved the cells at the
# markers. The new cells and nets need guides of their own too, and the
# incremental global router of a new session routes no net whose pins stay
# in their grid cells. The untouched clock nets keep their wires: a trial
# that routed them again too moved a port register of core_clk 4 ps later
# (port skew 50.3 ps at SS against 46.5 ps in release 1.2). Cells stay where
# they are.
set rerouted [dict create]
set touched [lsort -unique [split [string trim "[exec cat $flow_dir/eco_nets.txt]\n[exec cat $flow_dir/domain_nets.txt]"] \n]]
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} {
        error "touched net $name is not in the database"
    }
}
set nets [nets_to_route $touched]
set file [open $reports/eco_route.txt w]
puts $file "nets touched by the edits: [llength $touched]"
set markers [route_from_fresh_guides $nets eco_route $file $::env(ECO_ROUTE_LOG) rerouted]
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
