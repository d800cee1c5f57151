# Hand-off views
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views
set_thread_count [expr {min($::env(THREADS), 4)}]

# Load one corner only, since a session with several gives the fast model
# the slow corner's clock-to-output
set ::clock_tree_built 1
if {$corner eq "design"} {
    set input $flow_dir/final.odb
    source $::env(FLOW_SCRIPTS)/load.tcl
} else {
    define_corners $corner
    set libs [expr {$corner eq "slow" ? [concat $::env(SLOW_LIBS) $::env(CLOCK_SLOW_LIBS)] \
        : [concat $::env(FAST_LIBS) $::env(CLOCK_FAST_LIBS)]}]
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db $flow_dir/final.odb
    set block [ord::get_db_block]
}

# Read the constraints of the built tree
if {$corner ne "design"} {
    # Leave the input drivers out of the timing model, which would otherwise
    # count the clock port's driving cell into every arc
    rename set_driving_cell set_driving_cell_skipped
    proc set_driving_cell {args} {}
    set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
    read_sdc $::env(SDC_FILE)
    rename set_driving_cell ""
    rename set_driving_cell_skipped set_driving_cell
}
set_propagated_clock [all_clocks]

# Write the design views once
if {$corner eq "design"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$design.v
    write_sdc $views/$design.sdc
    file copy -force $flow_dir/final.gds $views/$design.gds
    puts "Design views written to $views"
    exit
}

# Extract the corner's parasitics with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Write the timing model, without the source latency it would otherwise include
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Record the corner's slack
set file [open $flow_dir/reports/views_$corner.txt w]
puts $file [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
puts [exec cat $flow_dir/reports/views_$corner.txt]
