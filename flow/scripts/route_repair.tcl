# Route repair
set input $::env(FLOW_DIR)/route_failed.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set_propagated_clock [all_clocks]

# Repair the markers that the routing stage's last report lists
lassign [route_in_detail route 1] violations unrouted

# Time the routed wires on the extraction
set file [open $reports/route_repair_timing.txt w]
report_slack $file "route repair, extracted"
puts $file "detailed route violations: $violations"
puts $file "unrouted nets: [expr {$unrouted ? "yes" : "none"}]"
close $file
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -digits 1 \
    > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded -digits 1 \
    > $reports/route_hold_paths.txt
puts [exec cat $reports/route_repair_timing.txt]
if {$violations > 0 || $unrouted} {
    error "route repair left $violations violations, database kept as route_failed.odb"
}
