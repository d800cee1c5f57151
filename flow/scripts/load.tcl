# Common set-up of the OpenROAD stages
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Silence the kit's known Liberty warnings: output-pin timing groups, the
# fast RVT library's XOR arcs that the slow one splits by unateness, and the
# SRAM libraries read once a corner
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# Read the Liberty views of both corners, the standard cells first so that
# the session keeps their units (ps, fF) rather than the SRAMs' (ns, pF)
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(CLOCK_SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(CLOCK_FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

# Read the design
if {[file extension $input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $input
    link_design $design
} else {
    read_db $input
}

# Read the constraints of the main mode, noting every object query that
# matches nothing
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::sdc_unmatched {}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $sdc_queries {
    rename ::$command ::sdc_query_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set result [::sdc_query_COMMAND {*}$args]
        if {[llength $result] == 0 && "-quiet" ni $args} {
            lappend ::sdc_unmatched "COMMAND [lindex $args end]"
        }
        return $result
    }]
}
rename ::set_driving_cell ::sdc_set_driving_cell
set ::input_drivers {}
proc ::set_driving_cell {args} {
    lappend ::input_drivers $args
    ::sdc_set_driving_cell {*}$args
}
read_sdc $::env(SDC_FILE)
foreach command $sdc_queries {
    rename ::$command {}
    rename ::sdc_query_$command ::$command
}
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

# Set the wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01

# Estimate clock wires on M5, since the platform's 51 ohm/um default is
# nearly three times what a tree routed there sees
set_wire_rc -clock -layer M5

# Keep the resizer off cells without a scan twin, off the slivers and off
# the clock tree's own buffers
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} $::env(SYNTH_DONT_USE) "*_ASAP7_75t_$::env(CLOCK_TAG)"]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report setup and hold slack at both corners
proc report_slack {file stage} {
    puts $file $stage
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            puts $file [format "  %-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    report_electrical $file
}

# Report the worst ratio to its limit of slew, capacitance and fanout
proc report_electrical {file} {
    set ratios {}
    foreach kind {slew capacitance fanout} {
        set limit [sta::max_${kind}_check_limit]
        if {$limit >= 1e29} {
            lappend ratios "$kind unlimited"
        } else {
            lappend ratios [format "%s %.3f" $kind [expr {1.0 - [sta::max_${kind}_check_slack_limit]}]]
        }
    }
    puts $file "  worst of limit: [join $ratios {, }]"
}

# Report, at each corner, how far the clock arrives at the registers on
# port paths from the mean arrival of its registers, and the worst slew at a
# register's clock pin over the corners
proc report_clock_figures {file stage} {
    puts $file $stage
    set port_registers [dict create]
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min_max -group_path_count 100000 \
        -endpoint_path_count 1] {
        dict set port_registers [get_full_name [[$path_end pin] instance]] 1
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000 \
        -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set start [lindex [[$path_end path] pins] 0]
        if {![catch {get_full_name [$start instance]} name]} {
            dict set port_registers $name 1
        }
    }
    foreach clock {core_clk ahb_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set worst [dict create]
        dict for {pin corners} $pins {
            set register [get_full_name [$pin instance]]
            if {![dict exists $port_registers $register]} {
                continue
            }
            dict for {corner time} $corners {
                set offset [expr {abs($time - [dict get $means $corner]) * 1e12}]
                if {![dict exists $worst $corner] || $offset > [lindex [dict get $worst $corner] 0]} {
                    dict set worst $corner [list $offset $register]
                }
            }
        }
        dict for {corner pair} $worst {
            puts $file [format "  %-8s %-5s port registers up to %5.1f ps from the mean arrival, at %s" $clock $corner {*}$pair]
        }
    }
    set worst 0.0
    set at ""
    foreach pin [sta::all_registers -clock_pins] {
        set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
        if {$slew > $worst} {
            set worst $slew
            set at [get_full_name $pin]
        }
    }
    puts $file [format "  clock slew up to %.1f ps at %s" $worst $at]
}

# Report the hold buffers by the register group and pin (D, or SI of the
# scan chains) that they feed, following chains of them to the registers
proc report_hold_buffers {file stage} {
    global block
    set groups [dict create]
    set total 0
    set area 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        incr total
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        set ends [dict create]
        set queue [list [[$inst findITerm Y] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[string match hold* [$load getName]]} {
                    lappend queue [[$load findITerm Y] getNet]
                } else {
                    regsub {\[.*|\$.*} [string map {\\ ""} [$load getName]] "" group
                    dict set ends "$group [[$iterm getMTerm] getName]" 1
                }
            }
        }
        foreach group [dict keys $ends] {
            dict incr groups $group
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts $file [format "%s: %d hold buffers, %.1f um2" $stage $total [expr {$area / double($dbu * $dbu)}]]
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
        puts $file [format "  %6d  %s" $count $group]
    }
}

# Count the markers in a detailed router's report
proc route_markers {report} {
    set count 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $file
    }
    return $count
}

# Read the constraints again once the wires' parasitics are in, since the
# port budgets count from the mean clock arrival measured as the SDC is read
proc reread_constraints {} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Time the data inputs with no driving cell, for hold repair
# The chip's drivers are not known, and a bare port gives the fastest edge
# there, which is the one that hold must meet. Run 14's views read -5.1 ps
# of hold behind scan_trace_in[0] undriven where sign-off's driver read +8.2.
proc inputs_undriven {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }

    # Clear each port's driving cell before its transition is set
    # OpenSTA times a port by its driving cell whenever one is set, and
    # set_input_transition alone left the constraints' BUFx2 in force.
    foreach port $ports {
        sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    }
    set_input_transition 0 $ports
    puts "Inputs undriven: [llength $ports] data inputs at 0 ps transition"
}

# Drive the inputs by the constraints' driving cells again
proc inputs_driven {} {
    if {![llength $::input_drivers]} {
        error "the constraints set no driving cell to restore"
    }
    foreach arguments $::input_drivers {
        set_driving_cell {*}$arguments
    }
    puts "Inputs driven by the constraints' driving cells again"
}

# The signal nets that the markers of a detailed router's report name
proc marker_nets {report} {
    global block
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources]] {
            if {$source eq ""} continue
            if {[regexp {^([a-z]+):(.*)$} $source -> kind object]} {
                if {$kind ne "net"} continue
                set source $object
            }
            set net [$block findNet $source]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {$net ni $nets} {
                lappend nets $net
            }
        }
    }
    close $file
    return $nets
}

# Repair the markers that the router's own iterations leave, in up to
# ROUTE_REPAIR_ROUNDS rounds, and return the markers left. Each round moves
# the cells next to each marker apart, takes the wires off the nets that the
# markers name and off every net of a moved cell, and routes them again on
# their global guides. Run 13's last marker lay between a signal wire's pin
# access and a supply via stack, and rip-up and reroute alone left it there.
proc repair_route_markers {name violations} {
    global reports
    for {set round 1} {$violations > 0 && $round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
        set report $reports/${name}_drc.rpt
        file copy -force $report $reports/${name}_drc_before_repair_$round.rpt
        set nets [marker_nets $report]
        set moved [spread_at_markers $report]
        foreach inst $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
                    lappend nets $net
                }
            }
        }
        puts "Route repair round $round: $violations markers, [llength $moved] cells moved,\
            [llength $nets] nets to route again: [lmap net [lrange $nets 0 19] {$net getName}]"
        if {![llength $nets]} break
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        detailed_route \
            -output_drc $report \
            -droute_end_iter $::env(ROUTE_REPAIR_ITERATIONS) \
            -verbose 1
        set violations [route_markers $report]
        puts "Route repair round $round: $violations markers left"
    }
    return $violations
}

# The boxes of the markers in a detailed router's report, in database units
proc marker_boxes {report} {
    global dbu
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        }
    }
    close $file
    return $boxes
}

# Move the cells within ROUTE_REPAIR_REACH um of each marker away from it by
# ROUTE_REPAIR_SHIFT sites, legalize, and return every cell that moved
proc spread_at_markers {report} {
    global block dbu
    set boxes [marker_boxes $report]
    set reach [expr {round($::env(ROUTE_REPAIR_REACH) * $dbu)}]
    set site [[lindex [$block getRows] 0] getSite]
    set shift [expr {$::env(ROUTE_REPAIR_SHIFT) * [$site getWidth]}]
    set cells {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![string match CORE* $type]
            || $type in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        lappend cells $inst
        dict set before $inst [$inst getLocation]
    }

    # Shift each nearby cell to the side of the marker that it already lies on
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set middle [expr {($x0 + $x1) / 2}]
        foreach inst $cells {
            set cell [$inst getBBox]
            if {[$cell xMax] < $x0 - $reach || [$cell xMin] > $x1 + $reach
                || [$cell yMax] < $y0 - $reach || [$cell yMin] > $y1 + $reach} {
                continue
            }
            lassign [$inst getLocation] x y
            set step [expr {([$cell xMin] + [$cell xMax]) / 2 < $middle ? -$shift : $shift}]
            $inst setLocation [expr {$x + $step}] $y
        }
    }
    detailed_placement
    check_placement -verbose

    set moved {}
    foreach inst $cells {
        if {[$inst getLocation] ne [dict get $before $inst]} {
            lappend moved $inst
        }
    }
    return $moved
}

# Route in detail and write NAME.odb, or NAME_failed.odb where markers or
# opens are left, then time the wires on parasitics extracted into NAME.spef
# Extraction comes after the database is written, since it drops the router's patches.
# The router writes its markers every eight iterations (NAME_drc.rpt-8.rpt
# and on). With repair_only set, the routed database's markers, as its last
# report lists them, are repaired without routing it again.
proc route_in_detail {name {repair_only 0}} {
    global reports flow_dir
    if {!$repair_only} {
        detailed_route \
            -output_drc $reports/${name}_drc.rpt \
            -drc_report_iter_step 8 \
            -droute_end_iter $::env(ROUTE_END_ITERATION) \
            -verbose 1
    }
    set violations [repair_route_markers $name [route_markers $reports/${name}_drc.rpt]]
    check_antennas -report_file $reports/${name}_antennas.rpt
    set unrouted [expr {![design_is_routed]}]
    write_db $flow_dir/[expr {$violations == 0 && !$unrouted ? "$name.odb" : "${name}_failed.odb"}]

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/$name.spef
    }
    reread_constraints
    return [list $violations $unrouted]
}
