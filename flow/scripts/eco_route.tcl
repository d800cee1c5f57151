# Repair after detailed routing: route the changed nets
set input $::env(FLOW_DIR)/eco_repaired.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
    -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)

# Take the wires off the nets of cells whose pins the router found no access to in an earlier try
# The router stops on such a pin (DRT-1231) even on a net that the repair left alone.
set blocked $flow_dir/eco_blocked_cells.txt
if {[file exists $blocked]} {
    set file [open $blocked]
    foreach name [split [string trim [read $file]] "\n"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no cell $name, which the router found without pin access"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "Wires taken off [$net getName]"
            }
        }
    }
    close $file
}

# Route the changed nets in detail, and time the wires extracted again
lassign [route_in_detail eco] violations unrouted
set clean [expr {$violations == 0 && !$unrouted}]
set file [open $reports/eco_timing.txt a]
report_slack $file "repaired, routed and extracted"
puts $file "detailed route violations: $violations"
puts $file "unrouted nets: [expr {$unrouted ? "yes" : "none"}]"
close $file
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -digits 1 \
    > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded -digits 1 \
    > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
puts [exec cat $reports/eco_timing.txt]
if {!$clean} {
    error "the repair left $violations routing violations, database kept as eco_failed.odb"
}
