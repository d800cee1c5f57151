# Outline and utilization check
source [file join [file dirname [info script]] common.tcl]
read_layout
plant_fault

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" [um [$die dx]] [um [$die dy]] \
    [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]

# Die: one box, holding the core
set vertices [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend corners [list [$point getX] [$point getY]]
}
set corners [lsort -unique $corners]
set box_corners [lsort [list [list [$die xMin] [$die yMin]] [list [$die xMin] [$die yMax]] \
    [list [$die xMax] [$die yMin]] [list [$die xMax] [$die yMax]]]]
set faults {}
if {$corners ne $box_corners} {
    lappend faults "die outline has [llength $corners] corners, not one box"
}
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
    lappend faults "core reaches outside the die"
}

# Core: rows inside it that span it exactly
set rows [$block getRows]
if {[llength $rows] == 0} {
    lappend faults "no rows"
} else {
    set row_box [[lindex $rows 0] getBBox]
    lassign [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] x0 y0 x1 y1
    foreach row $rows {
        set box [$row getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    if {[list $x0 $y0 $x1 $y1] ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
        lappend faults [format "rows span (%.3f, %.3f) to (%.3f, %.3f), not the core" [um $x0] [um $y0] [um $x1] [um $y1]]
    }
}
set margins [lmap value [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {format %.2f [um $value]}]
verdict outline [expr {[llength $faults] == 0}] [format "die %.3f x %.3f um in %d corners, core %.3f x %.3f um in %s rows, margins W S E N %s um%s" \
    [um [$die dx]] [um [$die dy]] [llength $corners] [um [$core dx]] [um [$core dy]] [count [llength $rows]] [join $margins " "] \
    [expr {[llength $faults] ? ", [join $faults {, }]" : ""}]]

# Aspect ratio of the core
set aspect [expr {double([$core dx]) / [$core dy]}]
set target [require_env CORE_ASPECT]
set tolerance [require_env LAYOUT_ASPECT_TOLERANCE]
verdict aspect [expr {abs($aspect - $target) <= $tolerance}] \
    [format "core width over height %.3f, target %.1f +- %.1f" $aspect $target $tolerance]

# Utilization: standard cells with taps, plus macros, without fill and decap
# Fill and decap cells are both CORE SPACER in the kit's LEF, so they are told
# apart by name.
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0 decap 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0 decap 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_SPACER" && [string match DECAP* $name]} {
        set kind decap
    } elseif {$type eq "CORE_SPACER"} {
        set kind fill
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [area_um2 $master]}]
    dict incr counts $kind
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set counted [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {$counted / $core_area}]
set target [require_env CORE_UTILIZATION]
set tolerance [require_env LAYOUT_UTILIZATION_TOLERANCE]
puts [format "%-8s %8s %12s" kind count "area um2"]
foreach kind {cells taps macros fill decap} {
    puts [format "%-8s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
verdict utilization [expr {abs($utilization - $target) <= $tolerance}] [format \
    "%.1f%% (standard cells %.1f + taps %.1f + macros %.1f um2, over core %.1f um2; %s fill and %s decap cells left out), target %.0f +- %.0f%%" \
    [expr {100 * $utilization}] [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area \
    [count [dict get $counts fill]] [count [dict get $counts decap]] [expr {100 * $target}] [expr {100 * $tolerance}]]

finish check_outline
