# Pin sides

# Collect the ports by name pattern
proc ports_matching {patterns} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set core [$block getCoreArea]
set die [$block getDieArea]
set region_box [lindex [[$block findRegion PD_TRACE] getBoundaries] 0]
set west_strip_end [expr {[$region_box xMin] / double($dbu) - 2.0}]
set clock_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

set north_ports [ports_matching {fetch_* redirect_* core_reset_n}]
set clock_ports [ports_matching {core_clk}]
set south_ports [ports_matching {retire_*}]
set west_ports [ports_matching {ahb_* power_* scan_* test_mode}]

# Stop on a port that no side claims
set claimed [concat $north_ports $clock_ports $south_ports $west_ports]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $claimed} {
        error "port [$bterm getName] has no side"
    }
}

# Keep the clock at the middle of the north edge
set_io_pin_constraint -pin_names $clock_ports -region [format "top:%.2f-%.2f" [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]]

# Keep the north pins east of the fallback banks. Over them, their port
# buffers crowded into the channel between the banks, where the VSS drop
# peaked in run 09 (2.68%, 2.11% with those buffers' power left out).
set north_start [expr {[$core xMin] / double($dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$core yMax] - [$box yMax] < 5 * $dbu} {
        set north_start [expr {max($north_start, [$box xMax] / double($dbu) + 4.0)}]
    }
}
set_io_pin_constraint -pin_names $north_ports \
    -region [format "top:%.2f-%.2f" $north_start [expr {[$core xMax] / double($dbu)}]]

# Put the retire stream under the west always-on strip, so that its first
# registers and buffers stay on the always-on supply
set_io_pin_constraint -pin_names $south_ports \
    -region [format "bottom:%.2f-%.2f" [expr {[$core xMin] / double($dbu)}] $west_strip_end]

# Keep the west pins below the fallback banks in the north-west corner
set west_end [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] - [$core xMin] < 5 * $dbu} {
        set west_end [expr {min($west_end, [$box yMin] / double($dbu) - 4.0)}]
    }
}
set_io_pin_constraint -pin_names $west_ports \
    -region [format "left:%.2f-%.2f" [expr {[$core yMin] / double($dbu)}] $west_end]
