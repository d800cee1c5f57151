# Die and core stretched north by a quarter, with a notch in the die
set die [$block getDieArea]
set core [$block getCoreArea]
set stretch [expr {[$core dy] / 4}]
set notch [expr {10 * $dbu}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $stretch}]]

# Build the notched outline from the die's own point list
set top [expr {[$die yMax] + $stretch}]
set points [[$block getDieAreaPolygon] getPoints]
$points clear
foreach {x y} [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] [expr {$top - $notch}] \
    [expr {[$die xMax] - $notch}] [expr {$top - $notch}] [expr {[$die xMax] - $notch}] $top [$die xMin] $top] {
    $points push [odb::new_Point $x $y]
}
$block setDieArea [odb::new_Polygon $points]
puts [format "Core stretched north by %.3f um, die notched by %.1f um in its north-east corner" \
    [expr {$stretch / double($dbu)}] [expr {$notch / double($dbu)}]]
