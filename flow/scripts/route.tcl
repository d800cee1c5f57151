# Routing
set input $::env(FLOW_DIR)/cts.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
set_propagated_clock [all_clocks]

proc legalize {} {
    assign_added_cells
    legalize_domains
    detailed_placement
}

# Keep signals below the M8 and M9 supply mesh
set bottom_layer $::env(ROUTE_BOTTOM_LAYER)
set top_layer $::env(ROUTE_TOP_LAYER)
set_routing_layers -signal $bottom_layer-$top_layer -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$top_layer

# Reserve track room on each layer for the detailed router
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Sum the overflow that a congestion report lists
proc overflow_in {report} {
    set total 0
    if {[file exists $report]} {
        set file [open $report]
        foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $file]] {
            incr total $amount
        }
        close $file
    }
    return $total
}

# Route globally, which stops on congestion that it cannot resolve
pin_access
file delete $reports/route_congestion.rpt $reports/route_congestion_design.rpt $reports/route_congestion_timing.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 30 -verbose
set file [open $reports/route_timing.txt w]
estimate_parasitics -global_routing
reread_constraints
report_slack $file "global route"

# Stop before detailed routing when setup is far beyond what repair
# recovers, on more than a few paths
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
if {$setup_wns < -$::env(SETUP_STOP_PS) && $setup_tns < -100 * $::env(SETUP_STOP_PS)} {
    close $file
    report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -digits 1 \
        > $reports/route_setup_paths.txt
    error [format "setup WNS %.1f ps at the slow corner after global routing, TNS %.0f ps, beyond what repair is given" \
        $setup_wns $setup_tns]
}

# Repair slew, load and timing on the routed wires, then route the moved cells again
# Slew and load keep a margin, since detailed routing lengthens the wires.
# The test controls are freed from their case analysis meanwhile, because
# repair_design leaves constant nets alone, and in run 09 the scan enable's
# nets reached 0.35 ns of slew once routed.
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
set_case_analysis 0 $test_ports
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns 100
inputs_undriven
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
inputs_driven
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
report_slack $file "global route, repaired"

# Repair antennas by the technology's rules
repair_antennas -iterations 5
check_antennas -report_file $reports/route_antennas_global.rpt

# Stop here for a trial of the floorplan or the settings at global route
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
    close $file
    report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -digits 1 \
        > $reports/route_setup_paths.txt
    write_db $flow_dir/route_global.odb
    puts [exec cat $reports/route_timing.txt]
    exit
}

# Route in detail, and time the routed wires on extracted parasitics
lassign [route_in_detail route] violations unrouted
set clean [expr {$violations == 0 && !$unrouted}]
report_slack $file "detailed route, extracted"
close $file
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -digits 1 \
    > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded -digits 1 \
    > $reports/route_hold_paths.txt
set clocks [open $reports/route_clocks.txt w]
report_clock_figures $clocks "detailed route, extracted"
close $clocks
set holds [open $reports/route_hold_buffers.txt w]
report_hold_buffers $holds "after routing"
close $holds

# Record the figures
set summary [open $reports/route_summary.txt w]
foreach {stage report} [list "global route" $reports/route_congestion.rpt \
    "after design repair" $reports/route_congestion_design.rpt "after timing repair" $reports/route_congestion_timing.rpt] {
    puts $summary "global route overflow, $stage: [overflow_in $report]"
}
puts $summary "detailed route violations: $violations"
puts $summary "unrouted nets: [expr {$unrouted ? "yes" : "none"}]"
close $summary
puts [exec cat $reports/route_summary.txt]
puts [exec cat $reports/route_timing.txt]
if {!$clean} {
    error "routing left $violations violations, database kept as route_failed.odb"
}
