# Power grid
set input $::env(FLOW_DIR)/floorplan.odb

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl

# Create the supply nets
foreach {name type} {VDD POWER VDD_TRACE POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}

# Connect the supply pins, the trace domain's by script because
# add_global_connection -region leaves them on the first rule's net
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
lassign [connect_supplies] trace_cells aon_cells

# Define the domains
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_TRACE -region PD_TRACE -power VDD_TRACE -ground VSS

# Build the same grid in each domain: rails, M5, M6 and M7 straps, and an
# M8/M9 mesh. Only the always-on grid makes pins, so that the power-grid check of
# VSS reaches the trace domain's ground through the joins below. The trace
# mesh's M9 straps are shifted onto the always-on mesh's tracks, because
# pdngen counts offsets from each domain's own corner.
set mesh_pitch 9.6
set mesh_offset 3.2
set region_box [lindex [[$block findRegion PD_TRACE] getBoundaries] 0]
set core [$block getCoreArea]
set shift [expr {fmod(([$region_box xMin] - [$core xMin]) / double($dbu), $mesh_pitch)}]
set trace_m9_offset [expr {fmod($mesh_offset - $shift + 2 * $mesh_pitch, $mesh_pitch)}]
if {$trace_m9_offset < 0.8} {
    set trace_m9_offset [expr {$trace_m9_offset + $mesh_pitch}]
}
foreach {grid domain pins m9_offset} [list core_grid CORE {-pins M9} $mesh_offset trace_grid PD_TRACE {} $trace_m9_offset] {
    define_pdn_grid -name $grid -voltage_domains $domain {*}$pins
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 1.856 -pitch 4.8 -offset 1.0
    add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 3.2 -pitch $mesh_pitch -offset $mesh_offset
    add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 3.2 -pitch $mesh_pitch -offset $m9_offset
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}

    # Step from M6 to M8 through M7 straps, and space the V6, V7 and V8 cuts
    # to the deck's pitch, which pdngen's default arrays break
    # A stack from M5 straps straight to M8 leaves M6 and M7 landing pads
    # wider than the deck allows (M6.W.2, V7.M7.EN.1).
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Join the SRAMs' M4 supply pins to the upright M5 straps across them
foreach {grid domain master} {trace_macros PD_TRACE fakeram_256x128 aon_macros CORE fakeram_256x64} {
    define_pdn_grid -name $grid -macro -cells $master -voltage_domains $domain \
        -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
    add_pdn_connect -grid $grid -layers {M4 M5}
}

pdngen

# Join the domains' VSS meshes, which pdngen leaves apart at the region's
# edges: each trace M9 strap to the always-on one above it, each trace M8
# strap to the always-on one west of it
set vss [$block findNet VSS]
set reach [um 6.0]
set stripes {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
            lappend stripes $box
        }
    }
}
set swire [lindex [$vss getSWires] 0]
set joins 0
foreach inner $stripes {
    set layer [$inner getTechLayer]
    set vertical [expr {[$layer getName] eq "M9"}]
    if {[$inner xMin] < [$region_box xMin] || [$inner yMax] > [$region_box yMax]} {
        continue
    }
    foreach outer $stripes {
        if {[$outer getTechLayer] ne $layer} {
            continue
        }
        if {$vertical} {
            set near [expr {[$outer yMin] >= [$inner yMax] && [$outer yMin] - [$inner yMax] < $reach
                && [$outer xMin] < [$inner xMax] && [$outer xMax] > [$inner xMin]}]
        } else {
            set near [expr {[$outer xMax] <= [$inner xMin] && [$inner xMin] - [$outer xMax] < $reach
                && [$outer yMin] < [$inner yMax] && [$outer yMax] > [$inner yMin]}]
        }
        if {$near} {
            if {$vertical} {
                odb::dbSBox_create $swire $layer [expr {max([$inner xMin], [$outer xMin])}] [expr {[$inner yMax] - [um 1.6]}] \
                    [expr {min([$inner xMax], [$outer xMax])}] [expr {[$outer yMin] + [um 1.6]}] STRIPE
            } else {
                odb::dbSBox_create $swire $layer [expr {[$outer xMax] - [um 1.6]}] [expr {max([$inner yMin], [$outer yMin])}] \
                    [expr {[$inner xMin] + [um 1.6]}] [expr {min([$inner yMax], [$outer yMax])}] STRIPE
            }
            incr joins
        }
    }
}
puts "VSS joins between the domains: $joins"
if {$joins == 0} {
    error "no VSS strap of the trace domain meets an always-on one"
}

# Check every supply; VDD_TRACE has no pins of its own, only the bumps
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/pdn_$net.rpt
}
check_power_grid -net VDD_TRACE -dont_require_terminals -error_file $reports/pdn_VDD_TRACE.rpt
# Place the bumps on a 50 um pitch, supply and ground lattices offset by half
# a pitch, and VDD_TRACE bumps only over the trace region. Each bump feeds the
# M9 straps of its net that lie under its 16 um pad, at three points along
# each strap.
set pitch $::env(BUMP_PITCH)
set pad_half 8.0
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set m9_straps [dict create]
foreach name {VDD VDD_TRACE VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend m9_straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
set bumps {}
foreach {lattice start} {supply 0.5 ground 1.0} {
    for {set x [expr {$start * $pitch}]} {$x < $die_x} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$start * $pitch}]} {$y < $die_y} {set y [expr {$y + $pitch}]} {
            if {$lattice eq "ground"} {
                set net VSS
            } elseif {$x > [$region_box xMin] / double($dbu) && $x < [$region_box xMax] / double($dbu)
                && $y > [$region_box yMin] / double($dbu) && $y < [$region_box yMax] / double($dbu)} {
                set net VDD_TRACE
            } else {
                set net VDD
            }
            set points {}
            foreach strap [dict get $m9_straps $net] {
                lassign $strap strap_x strap_y0 strap_y1
                if {abs($strap_x - $x) > $pad_half} {
                    continue
                }
                foreach offset {-6.0 0.0 6.0} {
                    if {$y + $offset >= $strap_y0 && $y + $offset <= $strap_y1} {
                        lappend points [list $strap_x [expr {$y + $offset}]]
                    }
                }
            }
            if {[llength $points]} {
                lappend bumps [list $net $x $y $points]
            } else {
                puts [format "Bump at (%.1f, %.1f) left out: no %s strap under its pad" $x $y $net]
            }
        }
    }
}

set file [open $flow_dir/bumps.csv w]
puts $file "net,bump_x_um,bump_y_um,strap_points"
foreach bump $bumps {
    lassign $bump net x y points
    puts $file [format "%s,%.3f,%.3f,%d" $net $x $y [llength $points]]
}
close $file

set file [open $flow_dir/bumps.toml w]
puts $file "# Bumps of $design on a $pitch um pitch, as points on the M9 straps under each pad"
puts $file "\[power\]"
foreach name {VDD VDD_TRACE VSS} {
    set entries {}
    foreach bump $bumps {
        lassign $bump net x y points
        if {$net eq $name} {
            foreach point $points {
                lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
            }
        }
    }
    puts $file "sources.$name = \[\n    [join $entries ",\n    "],\n\]"
    puts "Bumps on $name: [llength [lsearch -all -index 0 $bumps $name]], [llength $entries] strap points"
}
close $file

set missing [unconnected_supply_pins]
if {[llength $missing]} {
    error "[llength $missing] supply pins unconnected, first [lindex $missing 0]"
}

write_db $flow_dir/pdn.odb
