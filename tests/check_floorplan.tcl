# Floorplan and scan checks of the placed design
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$flow_dir/place.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read a setting from the environment, or from the flow's settings files
proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    foreach path {flow/settings.mk flow/backend.mk} {
        if {![file exists $path]} {
            continue
        }
        set file [open $path]
        set text [read $file]
        close $file
        if {[regexp -line "^$name\\s*\[?:\]?=\\s*(\\S+)" $text -> value]} {
            return $value
        }
    }
    return ""
}

# Plant a fault, when asked to, before anything is checked
if {[info exists ::env(FLOORPLAN_FAULT)] && $::env(FLOORPLAN_FAULT) ne ""} {
    puts "Planting the fault in $::env(FLOORPLAN_FAULT)"
    source $::env(FLOORPLAN_FAULT)
}

# Read the misses that stand open in the pending list
# A row check-floorplan:NAME keeps a failing verdict NAME open, printed with
# its reason; a row under which nothing fails is itself a failure.
set pending [dict create]
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^check-floorplan:(\S+)\s+(.+)$} $line -> name reason]} {
            dict set pending $name $reason
        }
    }
    close $file
}
set opened {}

set failures 0
proc verdict {name ok detail} {
    global failures pending opened
    if {!$ok && [dict exists $pending $name]} {
        puts [format "%-4s %-22s %s (pending: %s)" OPEN $name $detail [dict get $pending $name]]
        lappend opened $name
        return
    }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc area_of {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set region [lindex [[$block findRegion PD_TRACE] getBoundaries] 0]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Utilization: netlist cells and macros, then everything placed
set design_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_of $master]
    if {[$master isBlock] || [$inst getUserFlag2]} {
        set design_area [expr {$design_area + $area}]
    }
    if {[$master getType] ni {CORE_SPACER}} {
        set placed_area [expr {$placed_area + $area}]
    }
}
set target [setting CORE_UTILIZATION]
set design_utilization [expr {$design_area / ($core_width * $core_height)}]
set placed_utilization [expr {$placed_area / ($core_width * $core_height)}]
verdict utilization [expr {abs($design_utilization - $target) <= 0.02}] \
    [format "netlist and macros %.1f%%, target %.1f%%" [expr {100 * $design_utilization}] [expr {100 * $target}]]
verdict placed_utilization [expr {$placed_utilization <= 0.70}] \
    [format "with taps and repair buffers %.1f%%, at most 70%%" [expr {100 * $placed_utilization}]]

# Outline: about 2:1, long side east-west
set aspect [expr {$core_width / $core_height}]
set target [setting CORE_ASPECT]
verdict aspect [expr {abs($aspect - $target) <= 0.05 * $target}] \
    [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]

# Trace region in the south-east corner, against the south edge
verdict trace_region [expr {[$region yMin] == [$core yMin] && [$region xMax] == [$core xMax]}] \
    [format "PD_TRACE %.2f x %.2f um at (%.2f, %.2f)" [um [$region getDX]] [um [$region getDY]] [um [$region xMin]] [um [$region yMin]]]

# Domains: every trace cell inside the region, every other cell outside
set misplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$region xMin] && [$box xMax] <= [$region xMax]
        && [$box yMin] >= [$region yMin] && [$box yMax] <= [$region yMax]}]
    set outside [expr {[$box xMax] <= [$region xMin] || [$box xMin] >= [$region xMax]
        || [$box yMax] <= [$region yMin] || [$box yMin] >= [$region yMax]}]
    set trace [expr {[$inst getGroup] ne "NULL"}]
    if {($trace && !$inside) || (!$trace && !$outside)} {
        lappend misplaced [$inst getName]
    }
}
verdict power_domains [expr {[llength $misplaced] == 0}] "[llength $misplaced] cells on the wrong side [lrange $misplaced 0 2]"

# Keep-outs: no cell within the halo of a macro
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict macro_keepout [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within [setting MACRO_HALO] um of a macro [lrange $intruders 0 2]"

# Pin sides
proc edge_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    incr pins
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge [edge_of $bterm]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match retire_* $name]} {
        set ok [expr {$edge eq "south" && [$box xMax] <= [$region xMin]}]
    } elseif {$name eq "core_clk"} {
        set ok [expr {$edge eq "north" && abs($x - ([$die xMin] + [$die xMax]) / 2) <= 5 * $dbu}]
    } elseif {[string match fetch_* $name] || [string match redirect_* $name] || $name eq "core_reset_n"} {
        set ok [expr {$edge eq "north"}]
    } elseif {[regexp {^(ahb_|power_|scan_|test_mode)} $name]} {
        set ok [expr {$edge eq "west"}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend wrong "$name ($edge)"
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "$pins pins, [llength $wrong] on the wrong side [lrange $wrong 0 2]"

# Macro orientations: trace banks in one row of pairs facing across the
# channel with read data up, fallback banks upright in the north-west corner
# facing across the same channel, every pin on a track
proc bank_number {inst} {
    regexp {(\d+)} [regsub {^.*/} [$inst getName] ""] -> number
    return $number
}
proc pin_offset {inst pin} {
    set box [$inst getBBox]
    set pin_box [[$inst findITerm $pin] getBBox]
    return [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]]
}
set trace_banks {}
set fallback_banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend trace_banks [list [bank_number $inst] $inst]
    } else {
        lappend fallback_banks $inst
    }
}
set trace_banks [lmap entry [lsort -integer -index 0 $trace_banks] {lindex $entry 1}]
set faults {}
set channel [expr {round([setting BANK_CHANNEL] * $dbu)}]
set row_y [[[lindex $trace_banks 0] getBBox] yMin]
set previous_x -1
foreach bank $trace_banks {
    set number [bank_number $bank]
    lassign [pin_offset $bank clk] clock_x clock_y
    lassign [pin_offset $bank rd_out[0]] read_x read_y
    set box [$bank getBBox]
    set facing [expr {$number % 2 == 0 ? "east" : "west"}]
    if {($facing eq "east") != ($clock_x > 0) || [$box getDY] < [$box getDX]} {
        lappend faults "bank $number pins not $facing"
    }
    if {$read_y <= $clock_y} {
        lappend faults "bank $number read data down"
    }
    if {[$box yMin] != $row_y || abs([$box yMin] - [$core yMin]) > 0.1 * $dbu} {
        lappend faults "bank $number off the row on the south edge"
    }
    if {[$box xMin] <= $previous_x} {
        lappend faults "bank $number out of order"
    }
    if {$number % 2 == 1} {
        set gap [expr {[$box xMin] - $previous_x}]
        if {abs($gap - $channel) > 0.1 * $dbu} {
            lappend faults [format "pair %d channel %.2f um" [expr {$number / 2}] [um $gap]]
        }
    }
    set previous_x [$box xMax]
}
set row_center [expr {([[[lindex $trace_banks 0] getBBox] xMin] + [[[lindex $trace_banks end] getBBox] xMax]) / 2.0}]
set fallback_banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $fallback_banks]
foreach bank $fallback_banks facing {east west} {
    lassign [pin_offset $bank clk] clock_x clock_y
    set box [$bank getBBox]
    if {($facing eq "east") != ($clock_x > 0) || [$box getDY] < [$box getDX]} {
        lappend faults "[$bank getName] pins not $facing"
    }
    if {[$box xMax] > [$region xMin] || abs([$box yMax] - [$core yMax]) > 0.1 * $dbu} {
        lappend faults "[$bank getName] not in the north-west corner"
    }
}
if {[llength $fallback_banks] == 2} {
    set gap [expr {[[[lindex $fallback_banks 1] getBBox] xMin] - [[[lindex $fallback_banks 0] getBBox] xMax]}]
    if {abs($gap - $channel) > 0.1 * $dbu} {
        lappend faults [format "fallback channel %.2f um" [um $gap]]
    }
}

# Every signal pin of every macro on an M4 track
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
foreach inst $macros {
    set off 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
            incr off
        }
    }
    if {$off} {
        lappend faults "[$inst getName] has $off pins off the M4 tracks"
    }
}
verdict "macro orientation" [expr {[llength $trace_banks] == 8 && [llength $fallback_banks] == 2 && [llength $faults] == 0}] \
    "[llength $trace_banks] trace and [llength $fallback_banks] fallback banks [join $faults {, }]"

# Routing layers: signals on M1 to M7, supplies meshed on M8 and M9
set tech [ord::get_db_tech]
set top_signal [setting ROUTE_TOP_LAYER]
set top_level [expr {$top_signal eq "" ? 99 : [[$tech findLayer $top_signal] getRoutingLevel]}]
set m7_level [[$tech findLayer M7] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $m7_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $m7_level} {
            incr high_wires
        }
    }
}
set meshes {}
foreach name {VDD VDD_TRACE VSS} {
    set layers {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {"M8" ni $layers || "M9" ni $layers} {
        lappend meshes "$name has no M8/M9 mesh"
    }
}
verdict routing_layers [expr {$top_level <= $m7_level && [llength $high_pins] == 0 && $high_wires == 0 && [llength $meshes] == 0}] \
    "signal top layer '$top_signal', [llength $high_pins] pins and $high_wires signal wires above M7 [join $meshes {, }]"

# Scan: every flop a scan flop on scan_enable, and every clock gate's SE too
set scan_enable_nets [list [[$block findBTerm scan_enable] getNet]]
for {set index 0} {$index < [llength $scan_enable_nets]} {incr index} {
    foreach iterm [[lindex $scan_enable_nets $index] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend scan_enable_nets [$output getNet]
                }
            }
        }
    }
}
# Flops with an asynchronous clear have no scan twin in the kit, so those
# that ahb_reset_n clears stay off the chains
set reset_nets [list [[$block findBTerm ahb_reset_n] getNet]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
    foreach iterm [[lindex $reset_nets $index] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend reset_nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
set plain {}
set cleared {}
set scan 0
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQN} $master] && [[$inst findITerm RESETN] getNet] in $reset_nets} {
        lappend cleared [$inst getName]
    } elseif {[regexp {^DLL} $master] && [string match scan_lockup_* [$inst getName]]} {
        continue
    } elseif {[regexp {^(DFF|ASYNC_DFF|DH|DL)} $master]} {
        lappend plain [$inst getName]
    } elseif {[regexp {^SDF} $master]} {
        incr scan
        if {[[$inst findITerm SE] getNet] ni $scan_enable_nets} {
            lappend loose [$inst getName]
        }
    } elseif {[regexp {^ICG} $master] && [[$inst findITerm SE] getNet] ni $scan_enable_nets} {
        lappend loose [$inst getName]
    }
}
verdict scan_flops [expr {[llength $plain] == 0 && $scan > 0 && [llength $loose] == 0}] \
    "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 2], [llength $loose] SE pins off scan_enable,\
    [llength $cleared] flops that ahb_reset_n clears"

# Scan chains: every scan flop on one chain, and each domain's chains within
# one flop of each other, on a database stitched after placement
if {![info exists ::env(FLOORPLAN_CHAINS)] || $::env(FLOORPLAN_CHAINS) ne "1"} {
    puts "NOTE scan_chains: not checked, since FLOORPLAN_CHAINS=1 is not set for a stitched database"
} else {
    source eco/scripts/chains.tcl
    set on_chains 0
    set problems {}
    foreach kind {aon trace} {
        set lengths {}
        for {set index 0} {[$block findBTerm "scan_${kind}_in\[$index\]"] ne "NULL"} {incr index} {
            if {[catch {llength [chain_flops [trace_chain "scan_${kind}_in\[$index\]"]]} length]} {
                lappend problems "scan_${kind}_in\[$index\]: $length"
                continue
            }
            lappend lengths $length
            incr on_chains $length
        }
        if {[llength $lengths]} {
            set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
            if {$spread > 1} {
                lappend problems "$kind chains differ by $spread flops ([join $lengths {, }])"
            }
        } else {
            lappend problems "no $kind chain"
        }
        set chain_lengths($kind) $lengths
    }
    if {$on_chains != $scan} {
        lappend problems "$on_chains of $scan scan flops on chains"
    }
    verdict scan_chains [expr {[llength $problems] == 0}] "always-on [join $chain_lengths(aon) /],\
        trace [join $chain_lengths(trace) /][expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
}

# Threshold voltages: SLVT on at most 32% of the cells
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]
        && [[$inst getMaster] getType] eq "CORE"} {
        dict incr flavours $flavour
    }
}
set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
set slvt_share [expr {double([dict get $flavours SL]) / max($cells, 1)}]
verdict threshold_voltage [expr {$slvt_share <= 0.32}] [format "RVT %d, LVT %d, SLVT %d (%.1f%%) of %d logic cells" \
    [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [expr {100 * $slvt_share}] $cells]

foreach name [dict keys $pending] {
    if {$name ni $opened} {
        puts [format "%-4s %-22s %s" FAIL $name "listed in signoff/pending, but nothing under it fails"]
        incr failures
    }
}
if {[llength $opened]} {
    puts "check_floorplan: open by the pending list: [join $opened {, }]"
}
puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures > 0}]
