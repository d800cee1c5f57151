# Repair after detailed routing
# Only a cell's twin of another threshold voltage, which has the same layout
# but for its implant, is swapped in, so that no cell or wire moves. A trial
# that also resized and buffered changed 1,292 cells, and detailed routing
# then started again from 23,354 markers.
set input $::env(FLOW_DIR)/route.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
    -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)

# Time the routed wires from their extracted parasitics
# The global routes give the parasitics of the nets of swapped cells while
# the repair runs, and the extracted ones, read after them, every other net's.
global_route -start_incremental
estimate_parasitics -global_routing
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/route.spef
}
set file [open $reports/eco_timing.txt w]
report_slack $file "detailed route, extracted"

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# Swap threshold voltages on the paths that miss setup
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100

# Check that only masters of the same size changed, and nothing moved
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "the repair added $name"
    }
    lassign [dict get $before $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        error "the repair moved $name"
    }
    set new [$inst getMaster]
    if {$new ne $master} {
        if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]
            || [regsub {_[A-Z]+$} [$new getName] ""] ne [regsub {_[A-Z]+$} [$master getName] ""]} {
            error "the repair made $name a [$new getName] from a [$master getName]"
        }
        incr swapped
    }
}
if {[dict size $before] != [llength [$block getInsts]]} {
    error "the repair removed cells"
}
puts $file "cells swapped to another threshold voltage: $swapped"
write_db $flow_dir/eco.odb

# Time the repaired design on parasitics extracted again
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco.spef
}
report_slack $file "threshold voltages swapped, extracted"
close $file
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -digits 1 \
    > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded -digits 1 \
    > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
puts [exec cat $reports/eco_timing.txt]
