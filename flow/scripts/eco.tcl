# Repair after detailed routing: resize and buffer on the extracted wires
set input $::env(FLOW_DIR)/route.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
    -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the routed wires from their extracted parasitics
# The global routes give the parasitics of the nets that the repair changes,
# and the extracted ones, read after them, those of every other net.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/route.spef
}
set file [open $reports/eco_timing.txt w]
report_slack $file "detailed route, extracted"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.txt

# Note every cell's master and place, and every net's pins, to find what the repair changes
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# Repair slew and load with a margin, then setup and hold, on the extracted wires
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# Legalize only the new and resized cells
# Every unchanged cell is locked, so that the placer moves none of the routed cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
assign_added_cells
legalize_domains
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# Take the wires off every net whose pins or cells changed
lassign [snapshot] cells_after nets_after
set changed_cells [dict create]
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed_cells $name 1
    }
}
set removed_cells [llength [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
}]]
set rerouted 0
dict for {name pins} $nets_after {
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$touched} {
        foreach pin $pins {
            if {[dict exists $changed_cells [lindex $pin 0]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts $file [format "changed or added cells %d, removed cells %d, nets to route again %d" \
    [dict size $changed_cells] $removed_cells $rerouted]
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

write_db $flow_dir/eco_repaired.odb
close $file
