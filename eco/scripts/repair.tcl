# Slew and capacitance repair on the ECO's routed wires
set input $::env(FLOW_DIR)/routed.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
source $::env(ECO_SCRIPTS)/domain_chains.tcl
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

# Repair the pins over their limits, then route every signal net again
# from fresh guides, with the clock nets of new or resized cells
# A trial routed the repair's two nets again among the other wires and kept
# 20 markers through 32 iterations, as the ECO's routing had at first; so
# the repair's nets are routed as the routing step routes, and since that
# gives other wires elsewhere too, the pins are counted again after it, for
# up to ECO_REPAIR_ROUNDS rounds.
define_process_corner -ext_model_index 0 X
set_eco_routing_layers
set count $before_count
for {set round 1} {$count > 0 && $round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    # Note every cell, and repair the pins over their limits only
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

    # The cells added, resized or moved, and the clock nets among their nets
    set changed {}
    set clock_names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
            continue
        }
        lappend changed "$name ([[$inst getMaster] getName])"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend clock_names [$net getName]
            }
        }
    }
    puts $file "round $round: cells added, resized or moved: [llength $changed]: [join $changed {, }]"
    if {![llength $changed]} {
        puts $file "round $round: the repair changed no cell"
        break
    }

    # Route again, extract and count
    set retried [dict create]
    set markers [route_from_fresh_guides [nets_to_route $clock_names] eco_repair_$round $file \
        $::env(ECO_REPAIR_LOG) retried]
    set unrouted [expr {![design_is_routed]}]
    puts $file "round $round: markers: $markers, unrouted: $unrouted"
    if {$markers > 0 || $unrouted} {
        close $file
        write_db $flow_dir/eco_failed.odb
        error "the repair's routing left $markers markers[expr {$unrouted ? " and unrouted nets" : ""}]"
    }
    # Write the routed wires before the extraction, which drops the
    # router's patches (run 23 wrote them after it: every minimum-area and
    # corner-spacing patch of the ECO's wires was gone at sign-off)
    write_db $flow_dir/eco_repaired.odb
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $flow_dir/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/eco.spef
    }
    reread_constraints
    unset_case_analysis $test_ports
    set count [violations]
    puts $file "round $round: pins over a slew or capacitance limit after the repair: $count"
}
check_antennas -report_file $reports/eco_repair_antennas.rpt
report_check_types -max_slew -max_capacitance -verbose -max_count 5 > $reports/eco_repair_after.txt
set_case_analysis 0 $test_ports
report_slack $file "ECO repaired, routed again, extracted"
close $file
puts [exec cat $reports/eco_repair.txt]
if {$count > 0} {
    error "$count pins are still over a slew or capacitance limit after the repair"
}
file rename -force $flow_dir/eco_repaired.odb $flow_dir/eco.odb
