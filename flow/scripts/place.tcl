# Placement
set input $::env(FLOW_DIR)/pdn.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
set stop_after_global [expr {$::env(PLACE_STOP) eq "global"}]
set stage [expr {$stop_after_global ? "global_place" : "place"}]
mark_netlist_cells

# Read the worst and total negative slack of a corner, in ps
proc slack_ps {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}
proc tns_ps {corner side} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}
proc report_timing_summary {label} {
    global reports stage
    set line [format "%-20s setup WNS %8.1f ps  TNS %10.1f ps (slow)  hold WNS %8.1f ps (fast)" $label \
        [slack_ps slow max] [tns_ps slow max] [slack_ps fast min]]
    puts $line
    set file [open $reports/${stage}_timing_steps.txt a]
    puts $file $line
    report_electrical $file
    close $file
}
file delete $reports/${stage}_timing_steps.txt

# Legalize, keeping the database for a look when it fails
proc legalize {} {
    global flow_dir stage
    if {[catch {detailed_placement} message]} {
        write_db $flow_dir/${stage}_failed.odb
        error $message
    }
}

# Insert the tap cells, those inside the region joining its group
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo
set group [$block findGroup PD_TRACE]
set region_box [lindex [[$block findRegion PD_TRACE] getBoundaries] 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
        set box [$inst getBBox]
        if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] && [$box yMax] <= [$region_box yMax]} {
            $group addInst $inst
        }
    }
}

# Swap in the scan flops, with a tie cell beside each scan input
swap_scan_flops
repair_tie_fanout -separation 1.0 [join $::env(TIE_LOW) /]
assign_added_cells
connect_supplies

# Buffer the ports. The test controls are freed from their case analysis
# meanwhile, because buffer_ports and repair_design leave constant nets alone,
# and scan_enable reaches every flop.
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
assign_added_cells

# Place once to learn where the logic sits, then place the pins and place
# again. Timing-driven placement keeps none of its trial buffers, which
# would join no domain. The bin grid is fixed because the placer's own
# choice for the trace region, bins of 1.4 rows, stalled its spreading.
set placement_args [list -density $::env(PLACE_DENSITY) -bin_grid_count $::env(PLACE_BINS)]
global_placement -skip_io {*}$placement_args
source $::env(FLOW_SCRIPTS)/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
global_placement -timing_driven -keep_resize_below_overflow 0 {*}$placement_args
set_case_analysis 0 $test_ports
assign_added_cells
connect_supplies

estimate_parasitics -placement
report_timing_summary "global placement"

# Stop after global placement when asked, legalized so that the floorplan
# checks see every cell in a row of its own domain
if {$stop_after_global} {
    legalize_domains
    legalize
    run_checks $stage
    write_db $flow_dir/global_place.odb
    exit
}

# Repair slew, capacitance and fanout, the test controls included
unset_case_analysis $test_ports
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set_case_analysis 0 $test_ports
assign_added_cells
legalize_domains
legalize
estimate_parasitics -placement
report_timing_summary "repair_design"

# Repair setup at the slow corner and hold at the fast one, then legalize
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
assign_added_cells
legalize_domains
legalize
estimate_parasitics -placement
report_timing_summary "repair_timing setup"

inputs_undriven
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
inputs_driven

# Clear the slews that sizing and legalization left over the limit
unset_case_analysis $test_ports
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set_case_analysis 0 $test_ports
assign_added_cells
legalize_domains
legalize
optimize_mirroring
connect_supplies
check_placement -verbose -report_file_name $reports/place_check_placement.txt
estimate_parasitics -placement
report_timing_summary "hold and slew"

# Write the reports
report_checks -path_delay max -group_path_count 20 -scenes slow -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -scenes slow -format end > $reports/place_setup_endpoints.txt
report_checks -path_delay min -group_path_count 20 -scenes fast -digits 1 > $reports/place_hold_paths.txt
set file [open $reports/place_timing.txt w]
foreach {corner side label} {slow max "setup slow" fast max "setup fast" fast min "hold fast" slow min "hold slow"} {
    puts $file [format "%-11s WNS %8.1f ps  TNS %10.1f ps" $label [slack_ps $corner $side] [tns_ps $corner $side]]
}
close $file

# List the worst register paths with their depth in cells, for the RTL owners
set file [open $reports/place_long_paths.txt w]
puts $file [format "%9s %6s  %s" "slack ps" cells "startpoint -> endpoint"]
set rows {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set cells 0
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr cells
        }
    }
    lappend rows [list [get_property $path slack] $cells [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 59] {
    puts $file [format "%9.1f %6d  %s -> %s" {*}$row]
}
close $file
# Write the utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set area(macro) 0.0
set area(trace) 0.0
set area(aon) 0.0
set area(tap) 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set kind tap
    } else {
        set kind [expr {[$inst getGroup] ne "NULL" ? "trace" : "aon"}]
    }
    set area($kind) [expr {$area($kind) + $cell_area}]
}
set file [open $reports/place_utilization.txt w]
puts $file [format "core area        %10.1f um2" $core_area]
foreach kind {aon trace tap macro} {
    puts $file [format "%-16s %10.1f um2" "$kind cells" $area($kind)]
}
puts $file [format "utilization      %10.1f %%" [expr {100 * ($area(aon) + $area(trace) + $area(tap) + $area(macro)) / $core_area}]]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
run_checks $stage

write_db $flow_dir/place.odb
