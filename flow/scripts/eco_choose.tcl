# Threshold-voltage swaps after detailed routing: choice
# The resizer picks the swaps here with incremental global routing running,
# which it needs, and this session writes only their list. In a trial that
# wrote its database, that database extracted to 5% less wire; without
# global routing the resizer crashed on its first swap.
set round $::env(ECO_ROUND)
set flow_dir $::env(FLOW_DIR)

# Skip a round after one that swapped no cell
# It would start from the same database and choose the same swaps again.
if {$round == 1} {
    file delete {*}[glob -nocomplain $flow_dir/eco_swapped_*.txt]
} else {
    set previous [expr {$round - 1}]
    set file [open $flow_dir/eco_swapped_$previous.txt]
    set count [string trim [read $file]]
    close $file
    if {$count == 0} {
        set file [open $flow_dir/eco_swaps_$round.txt w]
        close $file
        puts "Round $round skipped: round $previous swapped no cells"
        exit
    }
}

set input $flow_dir/$::env(ECO_FROM)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
    -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)

# Time the nets that the swaps touch on global routes, and the rest on the
# routing stage's extraction, read after them
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_electrical.spef
}
reread_constraints

# Note every cell's master
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Let the swaps reach SLVT, which the repairs before routing leave to the
# clock tree
unset_dont_use [get_lib_cells "*/*_ASAP7_75t_$::env(CLOCK_TAG)"]
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} $::env(SYNTH_DONT_USE)]

# Swap threshold voltages on the paths that miss setup
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
    -repair_tns 100

# Write the swaps to a threshold-voltage twin, and drop any other change
# The resizer sized a cell up in one run even with only vt_swap asked for.
set file [open $flow_dir/eco_swaps_$round.txt w]
set count 0
set dropped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set old [dict get $before [$inst getName]]
    if {$master eq $old} {
        continue
    }
    if {[regsub {_[A-Z]+$} $master ""] eq [regsub {_[A-Z]+$} $old ""]} {
        puts $file [list [$inst getName] $master]
        incr count
    } else {
        puts "Dropped: [$inst getName] from $old to $master"
        incr dropped
    }
}
close $file
puts "Swaps chosen: $count, other changes dropped: $dropped"
