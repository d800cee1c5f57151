# Slew, capacitance and fanout repair on the routed wires
set input $::env(FLOW_DIR)/route.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/route.spef
}
reread_constraints

# Count the pins over their slew, capacitance or fanout limit, with the test
# controls free as the earlier repairs see them
# The violation counts read 0 on run 18's routed database, where a pin stood
# 0.8% over its capacitance limit, so the worst ratio is read as well.
proc electrical_violations {} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    foreach kind {slew capacitance fanout} {
        if {[sta::max_${kind}_check_limit] < 1e29 && [sta::max_${kind}_check_slack_limit] < 0} {
            incr count
        }
    }
    return $count
}
set file [open $reports/eco_electrical_repair.txt w]
report_slack $file "routed, extracted"
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
set violations [electrical_violations]
puts $file "slew, capacitance and fanout violations on the routed wires: $violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.txt

# Keep the routed database as it is when nothing is over its limit
if {$violations == 0} {
    close $file
    file copy -force $flow_dir/route.odb $flow_dir/eco_electrical.odb
    file copy -force $flow_dir/route.spef $flow_dir/eco_electrical.spef
    puts [exec cat $reports/eco_electrical_repair.txt]
    exit
}

# Repair on incremental global routes, noting every cell's master and place first
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
    -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 $test_ports

# Legalize only the new and resized cells, holding the rest in place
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

# Take the wires off every net of a new, resized or moved cell, so that the
# router routes them again from the new pins
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts $file "cells added, resized or moved: $changed; nets routed again: [dict size $nets]"

# Route the changed nets in detail and time the new extraction
# The router can stop on a pin without an access point (DRT-1231), or leave
# markers. The routed database is then kept unrepaired, and sign-off judges
# the pins over their limits.
proc keep_routed {file reason} {
    global flow_dir reports
    puts $file "$reason; the routed database is kept unrepaired"
    close $file
    file copy -force $flow_dir/route.odb $flow_dir/eco_electrical.odb
    file copy -force $flow_dir/route.spef $flow_dir/eco_electrical.spef
    puts [exec cat $reports/eco_electrical_repair.txt]
    exit
}
# Take the wires off the net of a pin that the router found without an
# access point, which it reports only in the log, and route again
proc stopped_pin_net {} {
    global flow_dir block
    set log $flow_dir/logs/eco_electrical.log
    if {![file exists $log]} {
        return ""
    }
    set file [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} {
        return ""
    }
    set name [lindex $pins end]
    regexp {^(.*)/([^/]+)$} $name -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
        return ""
    }
    return [[$inst findITerm $term] getNet]
}
set attempts 0
while {[catch {route_in_detail eco_electrical} result]} {
    set net [stopped_pin_net]
    if {[incr attempts] > 1 || $net eq "" || $net eq "NULL" || [$net getWire] eq "NULL"} {
        keep_routed $file "detailed routing after the repair stopped: $result"
    }
    puts $file "detailed routing stopped on a pin of [$net getName] without an access point; its wires taken off"
    odb::dbWire_destroy [$net getWire]
}
lassign $result markers unrouted
if {$markers > 0 || $unrouted} {
    keep_routed $file "detailed routing after the repair left $markers markers[expr {$unrouted ? " and unrouted nets" : ""}]"
}
unset_case_analysis $test_ports
puts $file "slew, capacitance and fanout violations after the repair: [electrical_violations]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.txt
set_case_analysis 0 $test_ports
report_slack $file "repaired and routed again, extracted"
close $file
puts [exec cat $reports/eco_electrical_repair.txt]
