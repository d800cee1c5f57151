# Hand-off views
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set reports $flow_dir/reports
set step $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : $::env(SDC_MODE)}]
file mkdir $views $reports
set_thread_count [expr {min($::env(THREADS), 4)}]
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set ::clock_tree_built 1

# Design views: parasitics, netlist, abstract, stream and power intent
if {$step eq "design"} {
    read_db $flow_dir/final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Extract the parasitics once, since the rules hold a single process
    # corner and both timing corners see the same wires
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/${design}_slow.spef
    file copy -force $views/${design}_slow.spef $views/${design}_fast.spef

    # Write the netlist without fill, taps and end caps
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$design.v

    # Find how deep the signal pins reach in from each edge, by layer
    set die [$block getDieArea]
    set pin_depth [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$box xMin] <= [$die xMin]} {
                    set side west
                    set depth [expr {[$box xMax] - [$die xMin]}]
                } elseif {[$box xMax] >= [$die xMax]} {
                    set side east
                    set depth [expr {[$die xMax] - [$box xMin]}]
                } elseif {[$box yMin] <= [$die yMin]} {
                    set side south
                    set depth [expr {[$box yMax] - [$die yMin]}]
                } elseif {[$box yMax] >= [$die yMax]} {
                    set side north
                    set depth [expr {[$die yMax] - [$box yMin]}]
                } else {
                    error "pin [$bterm getName] on $layer lies inside the die, off every edge"
                }
                set key $layer,$side
                if {![dict exists $pin_depth $key] || [dict get $pin_depth $key] < $depth} {
                    dict set pin_depth $key $depth
                }
            }
        }
    }

    # Collect the M9 straps of every supply
    set straps {}
    foreach net {VDD VDD_TRACE VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # Make supply pins on the stretch of each M9 strap under a bump's 16 um
    # pad, the same straps that the power grid stage fed from that bump
    set pad_half [expr {round(8.0 * $dbu)}]
    set supply_pins [dict create VDD {} VDD_TRACE {} VSS {}]
    set cuts [dict create]
    set file [open $flow_dir/bumps.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] net bump_x bump_y
        set x [expr {round($bump_x * $dbu)}]
        set y [expr {round($bump_y * $dbu)}]
        set index 0
        foreach strap $straps {
            lassign $strap strap_net x0 y0 x1 y1
            if {$strap_net eq $net && abs(($x0 + $x1) / 2 - $x) <= $pad_half} {
                set bottom [expr {max($y0, $y - $pad_half)}]
                set top [expr {min($y1, $y + $pad_half)}]
                if {$top > $bottom} {
                    dict lappend supply_pins $net [list $x0 $bottom $x1 $top]
                    dict lappend cuts $index [list $bottom $top]
                }
            }
            incr index
        }
    }
    close $file
    dict for {net pins} $supply_pins {
        if {![llength $pins]} {
            error "no bump of $net lands on an M9 strap of its own"
        }
    }

    # Write the abstract, then replace its supply pins and obstructions
    write_abstract_lef -bloat_occupied_layers $flow_dir/views_abstract.lef
    set file [open $flow_dir/views_abstract.lef]
    set lines [split [read $file] "\n"]
    close $file

    proc um {value} {
        return [format %.3f [expr {$value / double($::dbu)}]]
    }

    # Obstruct M1 to M7 over the die, clear of the signal pins on each edge
    # by the layer's spacing, and obstruct M8 whole
    set obstructions [list "  OBS"]
    set tech [[ord::get_db] getTech]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        set clearance [[$tech findLayer $layer] getSpacing]
        set x0 [$die xMin]
        set y0 [$die yMin]
        set x1 [$die xMax]
        set y1 [$die yMax]
        foreach {side bound sign} {west x0 1 east x1 -1 south y0 1 north y1 -1} {
            if {[dict exists $pin_depth $layer,$side]} {
                set $bound [expr {[set $bound] + $sign * ([dict get $pin_depth $layer,$side] + $clearance)}]
            }
        }
        lappend obstructions "    LAYER $layer ;" "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
    }

    # Obstruct each M9 strap outside the supply pins cut from it
    lappend obstructions "    LAYER M9 ;"
    set index 0
    foreach strap $straps {
        lassign $strap net x0 y0 x1 y1
        set from $y0
        set pieces {}
        if {[dict exists $cuts $index]} {
            foreach cut [lsort -integer -index 0 [dict get $cuts $index]] {
                lassign $cut bottom top
                if {$bottom > $from} {
                    lappend pieces [list $from $bottom]
                }
                set from [expr {max($from, $top)}]
            }
        }
        if {$from < $y1} {
            lappend pieces [list $from $y1]
        }
        foreach piece $pieces {
            lappend obstructions "      RECT [um $x0] [um [lindex $piece 0]] [um $x1] [um [lindex $piece 1]] ;"
        }
        incr index
    }
    lappend obstructions "  END"

    # Write the supply pins
    set pins {}
    foreach net {VDD VDD_TRACE VSS} {
        lappend pins "  PIN $net" "    DIRECTION INOUT ;" "    USE [expr {$net eq "VSS" ? "GROUND" : "POWER"}] ;" \
            "    PORT" "      LAYER M9 ;"
        foreach pin [dict get $supply_pins $net] {
            lappend pins "        RECT [join [lmap value $pin {um $value}]] ;"
        }
        lappend pins "    END" "  END $net"
    }

    # Drop the abstract's own supply pins, its obstructions and the vias that
    # only its supply pins used
    set kept {}
    set skip ""
    foreach line $lines {
        if {$skip ne ""} {
            if {[string trimright $line] eq $skip} {
                set skip ""
            }
            continue
        }
        if {[regexp {^  PIN (VDD|VDD_TRACE|VSS)\s*$} $line -> net]} {
            set skip "  END $net"
        } elseif {[string trimright $line] eq "  OBS"} {
            set skip "  END"
        } elseif {[regexp {^VIA (\S+)} $line -> via]} {
            set skip "END $via"
        } elseif {$line eq "END $design"} {
            lappend kept {*}$pins {*}$obstructions $line
        } elseif {$line ne "" || [lindex $kept end] ne ""} {
            lappend kept $line
        }
    }
    if {[lsearch -regexp $kept {^\s+VIA }] >= 0} {
        error "a signal pin of the abstract uses a via, which the rewrite dropped"
    }
    set file [open $views/$design.lef w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    file delete $flow_dir/views_abstract.lef

    # Copy the stream and the power intent
    file delete $views/$design.gds
    exec cp --dereference $flow_dir/final.gds $views/$design.gds
    file copy -force $::env(VIEWS_UPF) $views/$design.upf
    file mtime $views/$design.upf [clock seconds]
    puts "Design views written to $views"
    exit
}

# Resolved constraints of one mode, read at both corners on the extracted
# wires, so that each port budget keeps the register that the flow chose
if {$step eq "both"} {
    set ::env(SDC_MODE) $mode
    set input $flow_dir/final.odb
    source $::env(FLOW_SCRIPTS)/load.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner $views/${design}_$corner.spef
    }
    reread_constraints
    if {[llength $::sdc_unmatched]} {
        error "queries of the $mode constraints that match nothing: $::sdc_unmatched"
    }
    write_sdc -no_timestamp $views/${design}_$mode.sdc

    puts "Constraints of $mode written to $views/${design}_$mode.sdc"
    exit
}

# Read one mode's written constraints back on the view netlist, in a session
# without the project's scripts
if {$step eq "readback"} {
    set sdc $views/${design}_$mode.sdc
    set file [open $sdc]
    set text [read $file]
    close $file

    # Check that nothing but object queries is left to evaluate
    set evaluated {}
    foreach line [split $text "\n"] {
        regsub -all {\[get_[a-z_]+ \{[^\}]*\}\]} $line {} plain
        regsub -all {\[get_[a-z_]+ [^\[\]\$]*\]} $plain {} plain
        regsub -all {\[list\M} $plain {} plain
        if {[regexp {\$|\[|\mexpr\M} $plain]} {
            lappend evaluated $line
        }
    }
    if {[llength $evaluated]} {
        error "$sdc holds Tcl to evaluate: [lindex $evaluated 0]"
    }

    foreach lib [concat $::env(SLOW_LIBS) $::env(CLOCK_SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $views/$design.v
    link_design $design

    # Note each object query that matches nothing
    set unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $queries {
        rename ::$command ::readback_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set result [::readback_COMMAND {*}$args]
            if {[llength $result] == 0} {
                lappend ::unmatched "COMMAND [lindex $args end]"
            }
            return $result
        }]
    }
    read_sdc $sdc
    foreach command $queries {
        rename ::$command {}
        rename ::readback_$command ::$command
    }
    if {[llength $unmatched]} {
        error "[llength $unmatched] queries of $sdc match nothing on the view netlist: [lrange $unmatched 0 4]"
    }
    puts "Read $sdc back on $views/$design.v: [llength [split $text "\n"]] lines, no unmatched query"
    exit
}

# Timing model of one mode at one corner. Load that corner only, since a
# session with several gives the fast model the slow clock-to-output.
set corner $step
define_corners $corner
set libs [expr {$corner eq "slow" ? [concat $::env(SLOW_LIBS) $::env(CLOCK_SLOW_LIBS)] \
    : [concat $::env(FAST_LIBS) $::env(CLOCK_FAST_LIBS)]}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $views/${design}_$corner.spef

# Leave the input drivers and the output loads out of the timing model
# The clock port's driving cell would otherwise count into every arc, and
# the load tables would count the output load twice. An output load read
# and then set to zero still stood in the clock-to-output delays (34 ps
# more at the slow corner on run 13's views), so the loads are not read
# before the model is written. The derates are noted, to be set again once
# the outputs have been timed without them.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
rename set_load set_load_skipped
set skipped_loads {}
proc set_load {args} {
    lappend ::skipped_loads $args
}
rename set_timing_derate set_timing_derate_noted
set derates {}
proc set_timing_derate {args} {
    lappend ::derates $args
    set_timing_derate_noted {*}$args
}
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename set_driving_cell_skipped set_driving_cell
rename set_load ""
rename set_load_skipped set_load
rename set_timing_derate ""
rename set_timing_derate_noted set_timing_derate
set_propagated_clock [all_clocks]

# Write the model without the source latency
set_clock_latency -source 0 [all_clocks]
set model $views/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner $model

# Time the outputs on their loads, without the derates, as the model is
# The writer extends each clock-to-output delay from the unloaded port by
# the driver's table alone. That leaves out the delay of the output wire
# into the load, which made run 18's model read fetch_target1[35] 3.9 ps
# early at the slow corner and 5.2 ps at the fast. The tables are shifted
# below to the block's own arrival and slew at each port's load.
foreach arguments $skipped_loads {
    set_load {*}$arguments
}
unset_timing_derate

# Read the parasitics again, since a load set once the block has been timed
# drops the wires of its nets
read_spef $views/${design}_$corner.spef
sta::worst_slack_cmd max

# Find each output's load, its slew and its latest clocked arrival by clock
# edge. Paths from an input are left out, since the model times them as
# combinational arcs.
set loaded [dict create]
foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin_error pin $port]
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    dict set loaded $name load [sta::capacitance_sta_ui $load]
    foreach rf {rise fall} {
        dict set loaded $name ${rf}_transition [get_property $port slew_max_$rf]
        set paths [[lindex [$pin vertices] 0] path_iterator $rf max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
            if {[[[$path start_path] pin] is_top_level_port]} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set arrival [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
            foreach source [get_property [get_clocks $clock] sources] {
                set key [list [get_full_name $source] [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}] cell_$rf]
                if {![dict exists $loaded $name $key] || [dict get $loaded $name $key] < $arrival} {
                    dict set loaded $name $key $arrival
                }
            }
        }
        $paths finish
    }
}

# Read a one-axis table at a load, linearly between and beyond its points
proc table_value {axis values x} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set i 0
    while {$i < [llength $axis] - 2 && $x > [lindex $axis $i+1]} {
        incr i
    }
    lassign [lrange $axis $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Shift each clock-to-output table by its difference from the block at the
# pin capacitance written plus the port's load, where the top reads it
set file [open $model]
set lines [split [read $file] "\n"]
close $file
set report [open $reports/views_${mode}_${corner}_outputs.txt w]
puts $report "Clock-to-output arcs of the $mode model at the $corner corner against the block on the output loads, in ps and fF"
puts $report [format "%-28s %-10s %-15s %-16s %7s %9s %9s %7s" port clock timing table load model block shift]
set written {}
set pin ""
set type ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        set axis {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> text]} {
        set axis [split [string map {" " ""} $text] ,]
    } elseif {$type in {rising_edge falling_edge} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head text tail]} {
        set key [expr {[string match cell_* $table] ? [list $related $type $table] : $table}]
        if {![dict exists $loaded $pin $key]} {
            error "no clocked arrival at $pin on its load for the model's $related $type $table"
        }
        set values [split $text ,]
        set load [expr {$capacitance + [dict get $loaded $pin load]}]
        set before [table_value $axis $values $load]
        set target [dict get $loaded $pin $key]
        set shift [expr {$target - $before}]
        set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
        puts $report [format "%-28s %-10s %-15s %-16s %7.2f %9.2f %9.2f %7.2f" $pin $related $type $table $load \
            $before $target $shift]
    }
    lappend written $line
}
close $report
set file [open $model w]
puts -nonewline $file [join $written "\n"]
close $file
puts "Timing model written to $model, clock-to-output arcs set to the block on the output loads\
    ($reports/views_${mode}_${corner}_outputs.txt)"
if {$mode ne $::env(SDC_MODE)} {
    exit
}

# Apply the derates again for the block's own figures
foreach arguments $derates {
    set_timing_derate {*}$arguments
}

# Record the corner's slack and the core clock's insertion delay at the
# registers and at the SRAMs
set srams [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[lsearch -exact $srams $pin] < 0} {
        lappend registers $pin
    }
}
set file [open $reports/views_$corner.txt w]
puts $file "Core clock arrival at the $corner corner in $mode, propagated on the extracted wires, in ps"
puts $file [format "%-10s %-6s %6s %8s %8s %8s" sinks path count min mean max]
foreach {label pins} [list registers $registers srams $srams] {
    foreach side {early late} {
        set arrivals [lmap pin $pins {get_property $pin arrival_[expr {$side eq "late" ? "max" : "min"}]_rise}]
        puts $file [format "%-10s %-6s %6d %8.1f %8.1f %8.1f" $label $side [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [tcl::mathfunc::max {*}$arrivals]]
    }
}
puts $file [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Judge hold with the inputs undriven, as the session reads them
# A bare port gives the fastest edge that the chip's unknown drivers can,
# and every input must meet hold at the fast corner with it.
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set path_end [lindex [find_timing_paths -from [all_inputs] -path_delay min -sort_by_slack] 0]
puts $file [format "worst hold slack %.1f ps, inputs undriven" $hold]
if {$path_end ne ""} {
    puts $file [format "worst hold slack from an input %.1f ps, undriven, %s to %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $file
puts [exec cat $reports/views_$corner.txt]
if {$corner eq "fast" && $hold < 0} {
    error [format "hold slack %.1f ps at the fast corner with the inputs undriven" $hold]
}
