# Slew and capacitance repair on the ECO's routed wires
set input $::env(FLOW_DIR)/routed.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
source $::env(ECO_SCRIPTS)/routing.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/routed.spef
}
reread_constraints

# Count the pins over their slew or capacitance limit, with the test
# controls free as the flow's repairs see them
proc violations {} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    foreach kind {slew capacitance} {
        if {[sta::max_${kind}_check_limit] < 1e29 && [sta::max_${kind}_check_slack_limit] < 0} {
            incr count
        }
    }
    return $count
}
set file [open $reports/eco_repair.txt w]
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
set before_count [violations]
puts $file "pins over a slew or capacitance limit on the routed wires: $before_count"
report_check_types -max_slew -max_capacitance -verbose -max_count 5 > $reports/eco_repair_before.txt

# Keep the routed database where no pin is over its limit
if {$before_count == 0} {
    close $file
    file copy -force $flow_dir/routed.odb $flow_dir/eco.odb
    file copy -force $flow_dir/routed.spef $flow_dir/eco.spef
    puts [exec cat $reports/eco_repair.txt]
    exit
}

# Repair the pins over their limits only, noting every cell first
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
repair_design -slew_margin 0 -cap_margin 0
set_case_analysis 0 $test_ports

# Legalize the new and resized cells, every other cell held
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
assign_added_cells
legalize_domains
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# Take the wires off every net of a new, resized or moved cell and route
# them again, globally for their guides and then in detail
set nets [dict create]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
        continue
    }
    lappend changed "$name ([[$inst getMaster] getName])"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
puts $file "cells added, resized or moved: [llength $changed]: [join $changed {, }]"
puts $file "nets routed again: [dict size $nets]: [join [dict keys $nets] {, }]"
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
    -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_repair_congestion.rpt -congestion_iterations 30 -verbose
set report $reports/eco_repair_route.rpt
set retried [dict create]
detailed_route_retrying $report $::env(ECO_REPAIR_LOG) retried
if {[dict size $retried]} {
    puts $file "nets routed again after the router stopped at a pin: [join [dict keys $retried] {, }]"
}
set markers [route_markers $report]
set unrouted [expr {![design_is_routed]}]
puts $file "markers: $markers, unrouted: $unrouted"
if {$markers > 0 || $unrouted} {
    close $file
    write_db $flow_dir/eco_failed.odb
    error "the repair's routing left $markers markers[expr {$unrouted ? " and unrouted nets" : ""}]"
}

# Extract and time the repaired ECO
write_db $flow_dir/eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco.spef
}
reread_constraints
unset_case_analysis $test_ports
puts $file "pins over a slew or capacitance limit after the repair: [violations]"
report_check_types -max_slew -max_capacitance -verbose -max_count 5 > $reports/eco_repair_after.txt
set_case_analysis 0 $test_ports
report_slack $file "ECO repaired, routed again, extracted"
close $file
puts [exec cat $reports/eco_repair.txt]
