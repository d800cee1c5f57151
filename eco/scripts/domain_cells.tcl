# Trace domain cells: every always-on buffer or inverter between a trace
# domain output and its clamps joins PD_TRACE, is placed inside the region
# on VDD_TRACE, and every other cell is held
set input $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
source $::env(ECO_SCRIPTS)/domain_chains.tcl

set file [open $reports/eco_domain_cells.txt w]
set found [trace_output_crossings]
set faults [dict get $found faults]
set cells [dict values [dict get $found cells]]
foreach fault $faults {
    puts $file "always-on load of a trace output that is no buffer: $fault"
}
if {[llength $faults]} {
    close $file
    error "[llength $faults] always-on loads of trace outputs are neither clamps nor buffers"
}

# Hold every placed cell, and note where each stands
set held {}
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Each cell joins the group and moves to the nearest place inside the
# region, for the detailed placer to legalize: the repair placed these
# buffers along the wire to the clamps, mostly just outside the region's edge
set group [$block findGroup PD_TRACE]
set box [lindex [[$block findRegion PD_TRACE] getBoundaries] 0]
set nets {}
foreach inst $cells {
    $group addInst $inst
    $inst clearUserFlag1
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}] \
        [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# Report each cell's move, fail if a held cell moved, and query again: no
# always-on cell may be left between a trace output and its clamps
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $cells $inst] >= 0} {
        lassign [dict get $places $name] x0 y0
        lassign [$inst getLocation] x y
        set power ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                set power [[$iterm getNet] getName]
            }
        }
        puts $file [format "moved %-20s %-24s from %.3f %.3f to %.3f %.3f (%.1f um), group %s, supply %s" $name \
            [[$inst getMaster] getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}] [[$inst getGroup] getName] $power]
    } elseif {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        puts $file "held cell moved: $name"
        incr moved
    }
}
set left [dict get [trace_output_crossings] cells]
puts $file "always-on cells between trace outputs and their clamps: [llength $cells] before, [dict size $left] after;\
    held cells moved: $moved"
close $file
puts [exec cat $reports/eco_domain_cells.txt]
if {$moved || [dict size $left]} {
    error "$moved held cells moved, [dict size $left] always-on cells left: [dict keys $left]"
}

# The nets of the moved cells, which the ECO's routing takes with its own
set names [open $flow_dir/domain_nets.txt w]
puts $names [join [lsort -unique $nets] \n]
close $names
write_db $flow_dir/domain_cells.odb
