# Threshold-voltage swaps after detailed routing
# Only a cell's twin of another threshold voltage, which has the same layout
# but for its implant, is swapped in, so that no cell or wire moves. A trial
# that also resized and buffered changed 1,292 cells, and detailed routing
# then started again from 23,354 markers.
set round $::env(ECO_ROUND)
set flow_dir $::env(FLOW_DIR)

# Skip a round after one that swapped no cell, keeping the last database
if {$round > 1} {
    set previous [expr {$round - 1}]
    set file [open $flow_dir/eco_swapped_$previous.txt]
    set count [string trim [read $file]]
    close $file
    if {$count == 0} {
        set line "round $round skipped: round $previous swapped no cells"
        foreach name [list eco_timing_$round.txt eco_timing.txt] {
            set file [open $flow_dir/reports/$name [expr {$name eq "eco_timing.txt" ? "a" : "w"}]]
            puts $file $line
            close $file
        }
        set file [open $flow_dir/eco_swapped_$round.txt w]
        puts $file 0
        close $file
        puts "Round $round skipped: round $previous swapped no cells, eco.odb kept from round $previous"
        exit
    }
}

set input $flow_dir/$::env(ECO_FROM)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set_propagated_clock [all_clocks]

# Time the routed wires from their extracted parasitics
# No wire moves in this stage, so the extraction after the electrical repair stays exact
# after the swaps.
proc read_extracted {} {
    global flow_dir
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/eco_electrical.spef
    }
    reread_constraints
}
read_extracted
set file [open $reports/eco_timing_$round.txt w]
report_slack $file "round $round, before the swaps, extracted"

# Note the worst hold slack with the inputs undriven, every cell's master and
# its place, and the routed nets
inputs_undriven
set hold_floor [expr {min([sta::worst_slack_scene [sta::find_scene fast] min], 0.0)}]
inputs_driven
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}
proc routed_nets {} {
    global block
    set count 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}
set routed [routed_nets]

# Make the swaps that the resizer chose
set swaps [open $flow_dir/eco_swaps_$round.txt]
foreach line [split [string trim [read $swaps]] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name to swap"
    }
    replace_cell [get_cells [string map {\\ ""} $name]] $master
}
close $swaps

# Swap back the cells on paths that the swaps made miss hold
# The resizer's setup repair does not look at hold, and the SRAM inputs
# want 50 ps of it.
proc swapped_masters {} {
    global block before
    set swapped [dict create]
    foreach inst [$block getInsts] {
        set master [lindex [dict get $before [$inst getName]] 0]
        if {[$inst getMaster] ne $master} {
            dict set swapped [string map {\\ ""} [$inst getName]] $master
        }
    }
    return $swapped
}
set reverted 0
for {set pass 0} {$pass < 20} {incr pass} {
    read_extracted
    inputs_undriven
    set swapped [swapped_masters]
    set undo [dict create]
    foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_floor] {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name [$pin instance]]
            if {[dict exists $swapped $name]} {
                dict set undo $name [dict get $swapped $name]
            }
        }
    }
    if {[dict size $undo] == 0} {
        break
    }
    dict for {name master} $undo {
        replace_cell [get_cells $name] [$master getName]
    }
    incr reverted [dict size $undo]
}
puts $file "cells swapped back for hold: $reverted"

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
if {[routed_nets] != $routed} {
    error "routed nets changed from $routed to [routed_nets]"
}
puts $file "cells swapped to another threshold voltage: $swapped"
write_db $flow_dir/eco.odb
set count_file [open $flow_dir/eco_swapped_$round.txt w]
puts $count_file $swapped
close $count_file

# Time the repaired design
read_extracted
report_slack $file "round $round, threshold voltages swapped, extracted"
close $file
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -digits 1 \
    > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded -digits 1 \
    > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
file copy -force $reports/eco_timing_$round.txt $reports/eco_timing.txt
puts [exec cat $reports/eco_timing.txt]
