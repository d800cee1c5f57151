# Clock-gating timing report
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set reports $flow_dir/reports
set corner $::env(GATING_CORNER)
set mode [expr {[info exists ::env(GATING_MODE)] ? $::env(GATING_MODE) : ""}]
set modes $::env(GATING_MODES)
set_thread_count [expr {min($::env(THREADS), 4)}]
if {$corner ni {slow fast}} {
    error "GATING_CORNER is '$corner', neither slow nor fast"
}

# Collect the modes into the corner's report, then judge it
if {$mode eq ""} {
    set failures {}
    set rows {}
    set gates [dict create]
    foreach mode $modes {
        set path $reports/gating_${corner}_$mode.txt
        if {![file exists $path]} {
            lappend failures "no report of mode $mode ($path)"
            continue
        }
        set file [open $path]
        set lines [split [string trim [read $file]] "\n"]
        close $file
        set worst_setup ""
        set worst_hold ""
        set registers 0
        set untimed 0
        set count 0
        set names {}
        set unchecked [dict create]
        foreach line $lines {
            if {[regexp {^gate (\S+) setup (\S+) hold (\S+) registers (\d+) untimed (\d+)$} $line \
                    -> name setup hold behind loose]} {
                incr count
                lappend names $name
                incr registers $behind
                incr untimed $loose
                foreach {check slack} [list setup $setup hold $hold] {
                    if {$slack eq "none"} {
                        if {$mode eq "shift"} {
                            dict set unchecked $name 1
                        } else {
                            lappend failures "$name has no $check check at ENA in $mode"
                        }
                        continue
                    }
                    if {![string is double -strict $slack]} {
                        lappend failures "unparsed $check slack '$slack' of $name in $mode"
                        continue
                    }
                    if {$slack < 0} {
                        lappend failures [format "%s misses %s at ENA by %.1f ps in %s" $name $check [expr {-$slack}] $mode]
                    }
                    set worst [expr {$check eq "setup" ? "worst_setup" : "worst_hold"}]
                    if {[set $worst] eq "" || $slack < [set $worst]} {
                        set $worst $slack
                    }
                    set key "$name $check"
                    if {![dict exists $gates $key] || $slack < [lindex [dict get $gates $key] 0]} {
                        dict set gates $key [list $slack $mode]
                    }
                }
                dict set gates "$name registers" $behind
            } elseif {[regexp {^gates in the netlist (\d+)$} $line -> netlist]} {
                set expected $netlist
            } elseif {$line ne ""} {
                lappend failures "unparsed line in $path: $line"
            }
        }
        if {![info exists expected] || $expected == 0} {
            lappend failures "mode $mode found no gate in the netlist"
        } elseif {$count != $expected} {
            lappend failures "mode $mode reports $count of $expected gates"
        }
        lappend rows [list $mode $count $worst_setup $worst_hold $registers $untimed [dict size $unchecked]]
        lappend mode_gates $names
        unset -nocomplain expected
    }

    # Every mode must report the same gates
    foreach names [lrange $mode_gates 1 end] mode [lrange $modes 1 end] {
        foreach name [lindex $mode_gates 0] {
            if {$name ni $names} {
                lappend failures "$name is missing from mode $mode"
            }
        }
    }

    set file [open $reports/gating_$corner.txt w]
    puts $file "Clock-gating checks at ENA against CLK, $corner corner, slack in ps"
    puts $file ""
    puts $file [format "%-9s %6s %12s %12s %10s %9s %10s" mode gates "worst setup" "worst hold" registers untimed unchecked]
    foreach row $rows {
        lassign $row mode count setup hold registers untimed unchecked
        puts $file [format "%-9s %6d %12s %12s %10d %9d %10d" $mode $count $setup $hold $registers $untimed $unchecked]
    }
    puts $file ""
    puts $file "Registers counts the register clock pins behind a gate, and untimed those of"
    puts $file "them that no clock edge reaches in the mode. A gate whose SE or ENA is held at 1"
    puts $file "passes no rising edge in OpenSTA, so in shift its registers are untimed here"
    puts $file "and must be judged by sign-off. Unchecked counts the gates with no check at"
    puts $file "ENA. In shift, scan_enable holds every SE at 1, so ENA decides nothing there,"
    puts $file "and an enable that starts only at such untimed registers has no path; that is"
    puts $file "reported, not failed. In the functional modes a gate without a check fails."
    puts $file ""
    puts $file [format "%-56s %9s %20s %20s" gate registers "worst setup" "worst hold"]
    foreach key [lsort [dict keys $gates "* registers"]] {
        set name [string range $key 0 end-10]
        set cells [list $name [dict get $gates $key]]
        foreach check {setup hold} {
            if {[dict exists $gates "$name $check"]} {
                lassign [dict get $gates "$name $check"] slack worst_mode
                lappend cells "$slack ($worst_mode)"
            } else {
                lappend cells none
            }
        }
        puts $file [format "%-56s %9d %20s %20s" {*}$cells]
    }
    puts $file ""
    foreach failure $failures {
        puts $file "FAIL $failure"
    }
    puts $file [expr {[llength $failures] ? "gating: [llength $failures] failures" : "gating: passed"}]
    close $file
    puts [exec cat $reports/gating_$corner.txt]
    if {[llength $failures]} {
        error "clock-gating checks at the $corner corner: [llength $failures] failures"
    }
    exit
}

# Load one corner only, since a session with both gives the fast corner the slow delays
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners $corner
set libs [expr {$corner eq "slow" ? [concat $::env(SLOW_LIBS) $::env(CLOCK_SLOW_LIBS)] \
    : [concat $::env(FAST_LIBS) $::env(CLOCK_FAST_LIBS)]}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set database [expr {[info exists ::env(GATING_DB)] ? $::env(GATING_DB) : "$flow_dir/final.odb"}]
read_db $database
set spef [expr {[info exists ::env(GATING_SPEF)] ? $::env(GATING_SPEF) : "$views/${design}_$corner.spef"}]
if {$spef ne "none"} {
    read_spef $spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "Timing the clock gates of $database in $mode at the $corner corner, parasitics from $spef"

# Find the gates behind a clock pin, through buffers and inverters
proc gates_behind {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $gates
}

# Count the register clock pins behind each gate, and those that no clock edge reaches
# A gate held open by SE still lists the clock at its output, but with no
# arrival there, so the arrival is what tells a timed pin.
proc has_edge {pin} {
    set arrival [get_property $pin arrival_max_rise]
    return [expr {![catch {expr {abs($arrival) < 1e30}} finite] && $finite}]
}
set registers [dict create]
set untimed [dict create]
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        continue
    }
    set gates [gates_behind [sta::sta_to_db_pin $pin]]
    if {![llength $gates]} {
        continue
    }
    set gate [lindex $gates 0]
    dict incr registers $gate
    if {![llength [get_property $pin clocks]] || ![has_edge $pin]} {
        dict incr untimed $gate
    }
}

# Take the worst setup and hold slack at each gate's enable
proc enable_slack {pin side} {
    set path_end [lindex [find_timing_paths -to $pin -path_delay $side -sort_by_slack] 0]
    if {$path_end eq ""} {
        return none
    }
    return [format %.1f [get_property $path_end slack]]
}
set file [open $reports/gating_${corner}_$mode.txt w]
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts $file "gates in the netlist [llength $gate_cells]"
foreach cell $gate_cells {
    set name [[sta::sta_to_db_inst $cell] getName]
    set enable [get_pins -of_objects $cell -filter "name == ENA"]
    set registers_behind [expr {[dict exists $registers $name] ? [dict get $registers $name] : 0}]
    set untimed_behind [expr {[dict exists $untimed $name] ? [dict get $untimed $name] : 0}]
    puts $file "gate $name setup [enable_slack $enable max] hold [enable_slack $enable min]\
        registers $registers_behind untimed $untimed_behind"
}
close $file
puts [exec cat $reports/gating_${corner}_$mode.txt]
