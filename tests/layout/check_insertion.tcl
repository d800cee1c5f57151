# Core clock insertion delay check at the slow corner
source [file join [file dirname [info script]] common.tcl]

# Load the slow corner only, standard cells first so that times are in ps
suppress_message STA 1212
define_corners slow
foreach lib [concat [require_env SLOW_LIBS] [require_env CLOCK_SLOW_LIBS] [require_env MACRO_LIBS]] {
    read_liberty $lib
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the session's time unit is [sta::unit_scale time] s, not 1 ps"
}
read_layout

# Extract the routed wires, unless a SPEF of this database is given
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    set spef $::env(LAYOUT_SPEF)
    set parasitics "read from $spef"
} else {
    set suffix [expr {[info exists ::env(LAYOUT_FAULT)] && $::env(LAYOUT_FAULT) ne "" ? "_fault" : ""}]
    set spef [require_env LAYOUT_DIR]/insertion_slow$suffix.spef
    file mkdir [file dirname $spef]
    file delete -force $spef
    puts "Extracting parasitics into $spef"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [require_env PLATFORM_DIR]/rcx_patterns.rules
    write_spef $spef
    set parasitics "extracted in this session"
    if {![file exists $spef]} {
        verdict parasitics 0 "extraction gave no SPEF, so the database has no routed wires"
        finish check_insertion
    }
}
puts "Reading $spef"
read_spef $spef

# Time against the built tree in the main mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func_on
read_sdc [require_env SDC_FILE]
set_propagated_clock [all_clocks]

# Find clock tree drivers that the parasitics leave out
# An unrouted database would otherwise pass with pin loads only. Outputs
# without loads, such as those of the tree's dummy loads, have no wire.
proc has_loads {pin} {
    set pins [$pin connected_pin_iterator]
    set found 0
    while {!$found && [$pins has_next]} {
        set found [[$pins next] is_load]
    }
    $pins finish
    return $found
}
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set clock_sources [lmap port [get_property [get_clocks core_clk] sources] {get_full_name $port}]
set bare {}
set listed 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> found]} {
        incr listed $found
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "unparsed line in the annotation report: $line"
    }
    if {($name in $clock_sources || [llength [get_property $pin clocks]] > 0) && [has_loads $pin]} {
        lappend bare $name
    }
}
verdict parasitics [expr {[llength $bare] == 0}] \
    "$parasitics, [count $listed] drivers without full parasitics, [llength $bare] of them on a clock[first_few $bare]"

plant_fault

# Sort the register clock pins by clock and kind
puts "Timing the clock pins"
sta::worst_slack_cmd max
set sinks [dict create aon_regs {} trace_regs {} srams {}]
set unclocked {}
set doubly {}
set other_clocks 0
foreach pin [all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    if {[string match ICG* [$cell name]]} {
        continue
    }
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    if {"core_clk" ni $clocks} {
        incr other_clocks
        continue
    }
    if {[llength $clocks] > 1} {
        lappend doubly $name
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        set kind srams
    } elseif {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "PD_TRACE"} {
        set kind trace_regs
    } else {
        set kind aon_regs
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict lappend sinks $kind [list [expr {($early + $late) / 2.0}] $late $name]
}

# Every SRAM must be a sink
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
set sram_sinks [llength [dict get $sinks srams]]
verdict clock_pins [expr {[llength $unclocked] == 0 && [llength $doubly] == 0 && $sram_sinks == $macros}] [format \
    "%s always-on registers, %s trace registers and %d of %d SRAMs on core_clk, %s registers on another clock, %d with no clock%s, %d on two clocks%s" \
    [count [llength [dict get $sinks aon_regs]]] [count [llength [dict get $sinks trace_regs]]] $sram_sinks $macros \
    [count $other_clocks] [llength $unclocked] [first_few $unclocked] [llength $doubly] [first_few $doubly]]

# Insertion delay by kind, judged on the mean of early and late arrival
# The 5% derates of the constraints spread early and late apart; their mean
# is the delay of the tree itself, and the late arrival is shown beside it.
puts [format "%-11s %6s %8s %8s %8s %9s" sinks count "min ps" "mean ps" "max ps" "late ps"]
set all {}
dict for {kind entries} $sinks {
    if {[llength $entries] == 0} {
        continue
    }
    set means [lmap entry $entries {lindex $entry 0}]
    set lates [lmap entry $entries {lindex $entry 1}]
    puts [format "%-11s %6d %8.1f %8.1f %8.1f %9.1f" $kind [llength $entries] [tcl::mathfunc::min {*}$means] \
        [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] [tcl::mathfunc::max {*}$means] [tcl::mathfunc::max {*}$lates]]
    foreach entry $entries {
        lappend all [linsert $entry end $kind]
    }
}
if {[llength [dict get $sinks aon_regs]] == 0 || [llength [dict get $sinks trace_regs]] == 0} {
    verdict insertion 0 "no sinks in one of the domains"
} else {
    set means [lmap entry $all {lindex $entry 0}]
    set lates [lmap entry $all {lindex $entry 1}]
    lassign [lindex [lsort -real -decreasing -index 0 $all] 0] worst worst_late worst_pin worst_kind
    set limit [require_env LAYOUT_INSERTION_PS]
    verdict insertion [expr {$worst <= $limit}] [format \
        "%s sinks, min %.1f, mean %.1f, max %.1f ps at %s (%s), at most %s ps; mean of early and late judged, late arrival up to %.1f ps" \
        [count [llength $all]] [tcl::mathfunc::min {*}$means] [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] \
        $worst $worst_pin $worst_kind $limit [tcl::mathfunc::max {*}$lates]]
}

finish check_insertion
