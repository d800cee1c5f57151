# Placement of the new cells, every other cell held
set input $::env(FLOW_DIR)/reset_flops.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
source $::env(ECO_SCRIPTS)/domain_chains.tcl

# Hold every placed cell and note where it stands
set held {}
set new {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getGroup] eq "NULL" && ![$inst getUserFlag1]
        && [string match CORE* [[$inst getMaster] getType]]} {
        lappend new $inst
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set places [dict create]
foreach inst $held {
    dict set places [$inst getName] [$inst getLocation]
}

# Legalize the new cells on their domain's rows, with room beside each
# The bridge sits among the AHB clock tree's root buffers, whose wires keep
# double spacing, and a first routing of the ECO with the new cells packed
# into the old flops' places left markers at their pins that no round of the
# router cleared.
assign_added_cells
legalize_domains
set_placement_padding -instances [lmap inst $new {$inst getName}] -left $::env(ECO_PLACE_PADDING) \
    -right $::env(ECO_PLACE_PADDING)
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# Report where the new cells went, and fail if a held cell moved
set file [open $reports/eco_place.txt w]
foreach inst $new {
    puts $file [format "new %-50s %-26s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}
set moved 0
foreach inst $held {
    if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
        puts $file "moved [$inst getName]"
        incr moved
    }
}
puts $file "new cells: [llength $new], held cells moved: $moved"
close $file
puts [exec cat $reports/eco_place.txt]
if {$moved} {
    error "$moved held cells moved"
}
write_db $flow_dir/place.odb
