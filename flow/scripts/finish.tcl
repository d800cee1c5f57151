# Finishing
set input $::env(FLOW_DIR)/eco.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
set_thread_count [expr {min($::env(THREADS), 4)}]

set region_box [lindex [[$block findRegion PD_TRACE] getBoundaries] 0]
proc inside_region {inst} {
    global region_box
    set box [$inst getBBox]
    return [expr {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]
        && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]}]
}

# Fill every row around the cells and taps
filler_placement -prefix FILLER_ $::env(FILL_CELLS)

# Clear fill from the gap between the domains, where it would join the two supply rails
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "Fill cells removed from blockages: $removed"
check_placement -verbose

# Put the fill inside the region in the trace domain
set group [$block findGroup PD_TRACE]
set fill_count(trace) 0
set fill_count(aon) 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    if {[inside_region $inst]} {
        $group addInst $inst
        incr fill_count(trace)
    } else {
        $inst setUserFlag1
        incr fill_count(aon)
    }
}
puts "Fill cells: $fill_count(trace) in PD_TRACE, $fill_count(aon) always-on"

# Connect every supply pin again, the region's cells to VDD_TRACE
global_connect
lassign [connect_supplies] trace_count aon_count

# Check each cell's supply against the region that holds it
set vdd_trace [$block findNet VDD_TRACE]
set wrong {}
set count(inside) 0
set count(outside) 0
foreach inst [$block getInsts] {
    set power ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            set power [$iterm getNet]
        }
    }
    if {$power eq ""} {
        continue
    }
    set inside [inside_region $inst]
    incr count([expr {$inside ? "inside" : "outside"}])
    if {$inside != ($power eq $vdd_trace)} {
        lappend wrong [$inst getName]
    }
}
set missing [unconnected_supply_pins]
set file [open $reports/finish_supplies.txt w]
puts $file "cells on VDD_TRACE: $trace_count"
puts $file "cells on VDD: $aon_count"
puts $file "cells inside PD_TRACE: $count(inside)"
puts $file "cells outside PD_TRACE: $count(outside)"
puts $file "fill cells in PD_TRACE: $fill_count(trace)"
puts $file "fill cells always-on: $fill_count(aon)"
puts $file "cells on the other domain's supply: [llength $wrong]"
puts $file "unconnected supply pins: [llength $missing]"
close $file
puts [exec cat $reports/finish_supplies.txt]
if {[llength $wrong]} {
    error "[llength $wrong] cells sit on the other domain's supply, first [lindex $wrong 0]"
}
if {[llength $missing]} {
    error "[llength $missing] supply pins unconnected, first [lindex $missing 0]"
}

# Write the database and the DEF
write_db $flow_dir/final.odb
write_def $flow_dir/final.def

# Stream the layout with the platform's layer map
# KLayout finds the LEFs relative to the DEF's folder, and a DEF read with
# wrong paths loses its signal vias with only a warning.
set lyt $flow_dir/klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $lyt \
    --lef-files $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) \
    --reference-dir $flow_dir
set cell_gds {}
foreach lef $::env(CELL_LEFS) {
    regsub {_1x_(\d+a)\.lef$} [file tail $lef] {_\1.gds} name
    lappend cell_gds $::env(PLATFORM_DIR)/gds/$name
}
set ::env(GDS_ALLOW_EMPTY) $::env(GDS_EMPTY_MACROS)
exec $::env(KLAYOUT) -zz \
    -rd design_name=$design \
    -rd in_def=$flow_dir/final.def \
    -rd in_files=[join $cell_gds " "] \
    -rd config_file= \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=$flow_dir/final.gds \
    -rd tech_file=$lyt \
    -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Check the stream against the database: cells, vias and pins
set cells 0
foreach inst [$block getInsts] {
    incr cells
}
set check [exec $::env(PYTHON_EXE) -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
instances = sum(1 for inst in top.each_inst() if not inst.cell.name.startswith("VIA"))
def count(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    return sum(1 for _ in top.begin_shapes_rec(index))
vias = sum(count(layer, 0) for layer in (21, 25, 35, 45, 55, 65, 75, 85))
pins = sum(count(layer, 251) for layer in (19, 20, 30, 40, 50, 60, 70, 80, 90))
print(instances, vias, pins)
} $flow_dir/final.gds $design]
lassign $check gds_cells gds_vias gds_pins
set file [open $reports/finish_gds.txt w]
puts $file "database instances: $cells"
puts $file "stream instances: $gds_cells"
puts $file "stream via shapes: $gds_vias"
puts $file "stream pin shapes: $gds_pins"
close $file
puts [exec cat $reports/finish_gds.txt]
if {$gds_cells != $cells || $gds_vias == 0 || $gds_pins == 0} {
    error "the stream does not match the database"
}
