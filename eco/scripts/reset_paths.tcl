# AHB reset assertion paths

set failures {}
set report_lines {}

# Keep a line for the report and print it
proc note {text} {
    lappend ::report_lines $text
    puts $text
}

proc fail {text} {
    lappend ::failures $text
}

# Write the report and leave with the verdict
proc finish {} {
    foreach failure $::failures {
        note "FAIL $failure"
    }
    note [expr {[llength $::failures] ? "reset paths: [llength $::failures] failures" : "reset paths: passed"}]
    if {[info exists ::env(RESET_PATHS_REPORT)]} {
        file mkdir [file dirname $::env(RESET_PATHS_REPORT)]
        set file [open $::env(RESET_PATHS_REPORT) w]
        puts $file [join $::report_lines "\n"]
        close $file
    }
    exit [expr {[llength $::failures] ? 1 : 0}]
}

foreach name {RESET_PATHS_DB RESET_PATHS_SPEF RESET_PATHS_CORNER RESET_PATHS_REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {[llength $failures]} {
    finish
}
set corner $::env(RESET_PATHS_CORNER)
set database $::env(RESET_PATHS_DB)
set spef $::env(RESET_PATHS_SPEF)
if {$corner ni {slow fast}} {
    fail "RESET_PATHS_CORNER is '$corner', neither slow nor fast"
    finish
}
set_thread_count [expr {min($::env(THREADS), 4)}]

# Time through the preset and clear arcs
# OpenSTA leaves them out unless this variable is set, and sign-off timing
# does not set it, so the synchronizer's asynchronous assertion is timed only
# here. The spelling sta_preset_clr_arcs_enabled is accepted and ignored.
set sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
    fail "preset and clear arcs stay disabled after sta_preset_clear_arcs_enabled is set"
    finish
}

# Load one corner only, since a session with both gives the fast corner the slow delays
proc load_corner {} {
    global corner database spef
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners $corner
    set libs [expr {$corner eq "slow" ? [concat $::env(SLOW_LIBS) $::env(CLOCK_SLOW_LIBS)] \
        : [concat $::env(FAST_LIBS) $::env(CLOCK_FAST_LIBS)]}]
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db $database
    if {$spef ne "none"} {
        read_spef $spef
    }
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc pin_names {path} {
    return [lmap pin [$path pins] {get_full_name $pin}]
}

# Collect the paths' arrival extremes by endpoint, with the worst path's
# slack, whether the bound is a path delay, and its pins
# The next search frees the path ends, so nothing keeps them.
proc endpoint_times {path_ends} {
    set times [dict create]
    foreach path_end $path_ends {
        set name [get_full_name [$path_end pin]]
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set slack [sta::time_sta_ui [$path_end slack]]
        set worst_path [list $slack [$path_end is_path_delay] [pin_names [$path_end path]]]
        if {![dict exists $times $name]} {
            dict set times $name [list $arrival $arrival {*}$worst_path]
            continue
        }
        lassign [dict get $times $name] latest earliest worst
        if {$slack >= $worst} {
            set worst_path [lrange [dict get $times $name] 2 end]
        }
        dict set times $name [list [expr {max($latest, $arrival)}] [expr {min($earliest, $arrival)}] {*}$worst_path]
    }
    return $times
}

proc time_assertion {} {
    global corner database spef
    note "AHB reset assertion paths at the $corner corner"
    note "  database     $database"
    note "  parasitics   $spef"
    note "  constraints  $::env(SDC_FILE), mode $::env(SDC_MODE)"
    puts "Loading the $corner corner"
    load_corner
    puts "Tracing the fanout of ahb_reset"
    set port [get_ports ahb_reset_n]

    # Find the bridge's reset net and its driver
    set net [get_nets -quiet ahb_reset]
    if {![llength $net]} {
        fail "no net ahb_reset in the database"
        return
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        fail "net ahb_reset has [llength $driver] drivers"
        return
    }
    set driver_name [get_full_name $driver]

    # Sort the endpoints behind ahb_reset into register D pins and clock-gate enables
    set registers [dict create]
    foreach cell [all_registers -edge_triggered -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set data_pins {}
    set enable_pins {}
    set other_pins {}
    foreach pin [get_fanout -from $net -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        set port_name [get_property $pin lib_pin_name]
        if {[string match ICG* [get_property $cell ref_name]] && $port_name eq "ENA"} {
            lappend enable_pins $pin
        } elseif {$port_name eq "D" && [dict exists $registers [get_full_name $cell]]} {
            lappend data_pins $pin
        } else {
            lappend other_pins $pin
        }
    }
    note "  ahb_reset    driven by $driver_name, [llength $data_pins] register D pins\
        and [llength $enable_pins] clock-gate enables behind it"
    if {[llength $other_pins]} {
        note "  not checked  [llength $other_pins] other endpoints: [lmap pin [lrange $other_pins 0 4] {get_full_name $pin}]"
    }
    if {![llength $data_pins]} {
        fail "net ahb_reset reaches no register D pin"
    }
    if {![llength $enable_pins]} {
        fail "net ahb_reset reaches no clock-gate enable"
    }
    set endpoints [concat $data_pins $enable_pins]
    if {![llength $endpoints]} {
        return
    }
    set async_pins [dict create]
    foreach pin [all_registers -async_pins] {
        dict set async_pins [get_full_name $pin] $pin
    }

    # Take the latest assertion through the synchronizer, against the constraints' bound
    puts "Timing [llength $endpoints] endpoints from ahb_reset_n through $driver_name"
    set late [endpoint_times [find_timing_paths -fall_from $port -through $driver -to $endpoints \
        -path_delay max -group_path_count 100000 -endpoint_path_count 4]]
    dict for {name times} $late {
        lassign $times - - - bounded pins
        if {!$bounded} {
            fail "the path to $name is not timed against the set_max_delay bound"
        }
        set cleared 0
        foreach pin $pins {
            if {[dict exists $async_pins $pin]} {
                set cleared 1
            }
        }
        if {!$cleared} {
            fail "the path to $name passes no clear arc"
        }
    }

    # Take the earliest assertion through the synchronizer
    # The constraints cut hold from ahb_reset_n, and OpenSTA then seeds no
    # early arrival at the port at all, so the cut is dropped here. Only
    # arrivals are read from here on, never a hold slack.
    unset_path_exceptions -hold -from $port
    set early [endpoint_times [find_timing_paths -fall_from $port -through $driver -to $endpoints \
        -path_delay min -unconstrained -group_path_count 100000 -endpoint_path_count 4]]

    # Tabulate by register group and gate
    note ""
    note "Falling ahb_reset_n through $driver_name (net ahb_reset), arrival and slack in ps"
    note [format "%-58s %5s %9s %9s %9s" group pins latest earliest slack]
    set groups [dict create]
    foreach kind {data enable} pins [list $data_pins $enable_pins] {
        foreach pin $pins {
            set name [get_full_name $pin]
            regsub {\[.*|\$.*} [get_full_name [get_cells -of_objects $pin]] "" group
            dict lappend groups [list $kind $group] $name
            dict lappend groups [list total $kind] $name
        }
    }
    set earliest ""
    set earliest_pin ""
    set rows {}
    foreach key [lsort [dict keys $groups]] {
        lassign $key kind group
        if {$kind eq "total"} {
            continue
        }
        lappend rows [list $group [dict get $groups $key]]
    }
    foreach kind {data enable} label {"register D pins" "clock-gate enables"} {
        if {[dict exists $groups [list total $kind]]} {
            lappend rows [list $label [dict get $groups [list total $kind]]]
        }
    }
    foreach row $rows {
        lassign $row group names
        set latest ""
        set first ""
        set worst ""
        set missing {}
        foreach name $names {
            if {![dict exists $late $name]} {
                lappend missing $name
                continue
            }
            lassign [dict get $late $name] arrival - slack
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {[dict exists $early $name]} {
                set arrival [lindex [dict get $early $name] 1]
                if {$first eq "" || $arrival < $first} { set first $arrival }
                if {$earliest eq "" || $arrival < $earliest} {
                    set earliest $arrival
                    set earliest_pin $name
                }
            }
        }
        set cells [lmap value [list $latest $first $worst] {expr {$value eq "" ? "none" : [format %.1f $value]}}]
        note [format "%-58s %5d %9s %9s %9s" $group [llength $names] {*}$cells]
        if {$group in {"register D pins" "clock-gate enables"}} {
            if {[llength $missing] == [llength $names]} {
                fail "no path from ahb_reset_n through $driver_name to any of the [llength $names] $group"
            } elseif {[llength $missing]} {
                fail "no path from ahb_reset_n through $driver_name to [llength $missing] of the [llength $names]\
                    $group: [lrange $missing 0 4]"
            } elseif {$worst < 0} {
                fail "assertion misses the bound at the $group by [format %.1f [expr {-$worst}]] ps"
            } else {
                lappend ::passes [format "%s: %d reached through the clear, latest %.1f ps, worst slack %.1f ps" \
                    $group [llength $names] $latest $worst]
            }
        }
    }

    # Show the worst path of each kind in the log
    foreach pins [list $data_pins $enable_pins] {
        set worst_pin ""
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $late $name]} {
                set slack [lindex [dict get $late $name] 2]
                if {$worst_pin eq "" || $slack < $worst_slack} {
                    set worst_pin $pin
                    set worst_slack $slack
                }
            }
        }
        if {$worst_pin ne ""} {
            report_checks -fall_from $port -through $driver -to $worst_pin -path_delay max
        }
    }

    # Find the bridge flops whose own clear ahb_reset_n reaches
    set bridge_cells [dict create]
    foreach pin $data_pins {
        dict set bridge_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set clear_pins {}
    dict for {name pin} $async_pins {
        if {[dict exists $bridge_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend clear_pins $pin
        }
    }
    set clears [dict create]
    if {[llength $clear_pins]} {
        set clears [endpoint_times [find_timing_paths -fall_from $port -to $clear_pins \
            -path_delay max -unconstrained -group_path_count 100000 -endpoint_path_count 4]]
        set releases [endpoint_times [find_timing_paths -rise_from $port -to $clear_pins \
            -path_delay max -group_path_count 100000 -endpoint_path_count 4]]
    }
    if {[dict size $clears]} {
        report_checks -fall_from $port -to $clear_pins -path_delay max -unconstrained
    }
    note ""
    note "Clear of the bridge flops straight from ahb_reset_n, in ps"
    note [format "%-58s %9s %9s %9s" pin latest release margin]
    if {![dict size $clears]} {
        note "  none"
        fail "no path from ahb_reset_n to the clear of any bridge flop"
        return
    }
    if {$earliest eq ""} {
        fail "no early arrival through the synchronizer, so the clear's margin is not measured"
    }
    dict for {name times} $clears {
        lassign $times latest - - - pins
        if {$driver_name in $pins} {
            fail "the clear at $name passes through the synchronizer"
        }
        set release none
        if {[dict exists $releases $name]} {
            set release [format %.1f [lindex [dict get $releases $name] 2]]
            if {$release < 0} {
                fail "the release at $name misses the bound by [expr {-$release}] ps"
            }
        }
        set margin [expr {$earliest eq "" ? "none" : [format %.1f [expr {$earliest - $latest}]]}]
        note [format "%-58s %9.1f %9s %9s" $name $latest $release $margin]
        if {$margin eq "none"} {
            continue
        }
        if {$margin <= 0} {
            fail [format "the clear at %s arrives at %.1f ps, %.1f ps after ahb_reset_n reaches %s through the\
                synchronizer" $name $latest [expr {-$margin}] $earliest_pin]
        } else {
            lappend ::passes [format "clear at %s arrives at %.1f ps, %.1f ps ahead of the earliest D or enable\
                arrival (%.1f ps at %s)" $name $latest $margin $earliest $earliest_pin]
        }
    }
    note "Release is the slack of the rising ahb_reset_n at the clear against the bound. Margin is the"
    note "earliest arrival through the synchronizer at a D pin or enable, on early delays, less the latest"
    note "falling arrival at the clear, on late delays."
}

set passes {}
if {[catch {time_assertion} message]} {
    fail "the report did not complete: $message"
}
note ""
if {![llength $failures]} {
    foreach pass $passes {
        note "PASS $pass"
    }
}
finish
