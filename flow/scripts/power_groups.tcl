# Power by register group

proc fail {message} {
    puts "FAIL power-groups: $message"
    exit 1
}

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

proc milliwatts {watts} {
    format %.3f [expr {$watts * 1e3}]
}

# Check the inputs
foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_SIGNOFF_MW POWER_LIMITS POWER_LIBS MACRO_LIBS POWER_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) $::env(POWER_LIMITS) \
                  $::env(POWER_LIBS) $::env(MACRO_LIBS)] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
set signoff_mw $::env(POWER_SIGNOFF_MW)
if {![string is double -strict $signoff_mw] || $signoff_mw <= 0} {
    fail "POWER_SIGNOFF_MW ($signoff_mw) is not a power in mW"
}
file mkdir $::env(POWER_DIR)

# Take the fixed SRAM figures from the sign-off limits
set macro_mw [dict create]
set limits [open $::env(POWER_LIMITS)]
foreach line [split [read $limits] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> macro value]} {
        dict set macro_mw $macro $value
    }
}
close $limits
if {[dict size $macro_mw] == 0} {
    fail "$::env(POWER_LIMITS) gives no power.macro_mw"
}

# Read the typical corner, the database and its parasitics
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

# Read the SRAMs with combinational output arcs. The timer takes no
# simulated activity behind a clocked macro output, and would estimate the
# read data and its fanout instead.
foreach lib $::env(MACRO_LIBS) {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
    set copy $::env(POWER_DIR)/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
}
read_db $::env(POWER_DB)
puts "power-groups: read $::env(POWER_DB)"
# Read the SPEF with its own hierarchy divider, since the sign-off extraction
# writes | where the flow writes /
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
puts "power-groups: read $::env(POWER_SPEF)"

# Set the port drivers and loads of the constraints, and no clock. A clock
# defined here would run its whole network at the clock's rate, over the
# simulated activity of gated and stopped branches.
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 0.010 [all_outputs]

# Annotate the workload, in the namespace that the sign-off activity file fills
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
puts "power-groups: activity of $::env(POWER_ACTIVITY)"

# Walk each clock from its port to the register clock pins, through buffers,
# inverters and clock gates
set clock_cells [dict create]
set gated_flops [dict create]
set queue {}
foreach port {core_clk ahb_clk} {
    set net [get_nets -quiet $port]
    if {$net eq ""} {
        fail "no net $port"
    }
    lappend queue [list $net 0]
}
while {[llength $queue]} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        set name [plain $inst]
        if {[string match "SDF*" $cell] || [string match "DFF*" $cell]} {
            if {$gated} {
                dict set gated_flops $name 1
            }
            continue
        }
        if {[string match "DLL*" $cell] || [string match "DHL*" $cell] || [dict exists $macro_mw $cell]} {
            continue
        }
        if {[dict exists $clock_cells $name]} {
            continue
        }
        dict set clock_cells $name $cell
        set through [expr {$gated || [string match "ICG*" $cell]}]
        foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[$out net] ne "NULL"} {
                lappend queue [list [$out net] $through]
            }
        }
    }
}
puts "power-groups: [dict size $clock_cells] clock tree cells"

# Name the register groups
set groups {
    ftq_store           {{u_ftq.store\[*}}
    fill_queue          {u_trace_domain/fill.queue.entry_q*}
    engine_rows         {u_trace_domain/fill.engine.rows_q*}
    event_counters      {u_register_file.counter_value*}
    arbiter_write_data  {u_trace_domain/arbiter.write_data*}
    fallback_queues     {u_fallback_table.queue0_q* u_fallback_table.queue1_q*}
    ahb_request_response {request_address* request_write* response_read_data* response_error* ahb_hrdata*}
    target_select_base  {u_target_select.base_*}
    redirect_capture    {squash_start* redirect_lookup_history* redirect_path_tag* redirect_start_low*}
    ftq_head            {u_ftq.head_*}
}
set group_names [concat [dict keys $groups] rest]
foreach group $group_names {
    dict set group_flops $group 0
    dict set group_watts $group 0.0
}

# Sum every instance into its part
set scene [sta::cmd_scene]
set parts {clock_tree registers other_logic sram}
foreach part $parts {
    dict set part_watts $part 0.0
}
set kinds {internal switching leakage}
foreach kind $kinds {
    dict set kind_watts $kind 0.0
}
set flops 0
set pins 0
set unannotated 0
set macro_count [dict create]
set left [open $::env(POWER_DIR)/unannotated.txt w]
set table [open $::env(POWER_DIR)/instances.tsv w]
puts $table "instance\tcell\tpart\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst $scene]
    lassign $power internal switching leakage total
    foreach kind $kinds value [list $internal $switching $leakage] {
        dict set kind_watts $kind [expr {[dict get $kind_watts $kind] + $value}]
    }
    set group -
    if {[dict exists $macro_mw $cell]} {
        set part sram
        set total [expr {$total + [dict get $macro_mw $cell] / 1e3}]
        dict incr macro_count $cell
    } elseif {[dict exists $clock_cells $name]} {
        set part clock_tree
    } elseif {[string match "SDF*" $cell] || [string match "DFF*" $cell] || [string match "DLL*" $cell]} {
        set part registers
        if {![string match "DLL*" $cell]} {
            incr flops
            set group rest
            dict for {candidate patterns} $groups {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set group $candidate
                        break
                    }
                }
                if {$group ne "rest"} {
                    break
                }
            }
            dict incr group_flops $group
            dict set group_watts $group [expr {[dict get $group_watts $group] + $total}]
        }
    } else {
        set part other_logic
    }
    dict set part_watts $part [expr {[dict get $part_watts $part] + $total}]
    puts $table [join [list $name $cell $part $group {*}$power] \t]

    # Count the pins without simulated activity
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unannotated
            puts $left [plain $pin]
        }
    }
}
close $table
close $left
if {$pins == 0} {
    fail "no cell pin on a net"
}
set annotated_pct [expr {100.0 * ($pins - $unannotated) / $pins}]
if {$annotated_pct < 95.0} {
    fail [format "only %.2f%% of %d pins have simulated activity" $annotated_pct $pins]
}

# Check the SRAM count and the total
dict for {macro value} $macro_mw {
    if {![dict exists $macro_count $macro]} {
        fail "the database has no $macro, although the limits give its power"
    }
}
set total 0.0
foreach part $parts {
    set total [expr {$total + [dict get $part_watts $part]}]
}
if {$flops == 0} {
    fail "the database has no flip-flop"
}

# Write the report
set report [open $::env(POWER_DIR)/power_groups.txt w]
proc line {channel text} {
    puts $channel $text
    puts $text
}
line $report "power-groups $::env(POWER_DB)"
line $report "spef $::env(POWER_SPEF)"
line $report "activity $::env(POWER_ACTIVITY)"
line $report [format "annotated %.2f%% of %d pins" $annotated_pct $pins]
line $report ""
line $report [format "%-22s %10s %7s" part mW share]
foreach part $parts {
    set watts [dict get $part_watts $part]
    line $report [format "%-22s %10s %6.1f%%" $part [milliwatts $watts] [expr {100.0 * $watts / $total}]]
}
line $report [format "%-22s %10s" total [milliwatts $total]]
line $report [format "%-22s %10s" outside_sram [milliwatts [expr {$total - [dict get $part_watts sram]}]]]
foreach kind $kinds {
    line $report [format "%-22s %10s" "cells_$kind" [milliwatts [dict get $kind_watts $kind]]]
}
set sram_note {}
dict for {macro count} $macro_count {
    lappend sram_note "$count x $macro at [dict get $macro_mw $macro] mW"
}
line $report "sram is the fixed estimate of the limits ([join $sram_note {, }]) plus the macros' Liberty power"
line $report ""
line $report [format "%-22s %6s %10s %7s" group flops mW share]
foreach group $group_names {
    set watts [dict get $group_watts $group]
    set registers [dict get $part_watts registers]
    line $report [format "%-22s %6d %10s %6.1f%%" $group [dict get $group_flops $group] [milliwatts $watts] \
        [expr {100.0 * $watts / $registers}]]
}
line $report ""
set gated [dict size $gated_flops]
line $report [format "gated flops %d of %d (%.1f%%)" $gated $flops [expr {100.0 * $gated / $flops}]]

# Compare with the sign-off figure
set off_pct [expr {100.0 * ($total * 1e3 - $signoff_mw) / $signoff_mw}]
line $report [format "total %.2f mW against sign-off %.2f mW (%+.2f%%)" [expr {$total * 1e3}] $signoff_mw $off_pct]
close $report
if {abs($off_pct) > 5.0} {
    fail [format "the total is %+.2f%% off the sign-off figure, more than 5%%" $off_pct]
}
puts "PASS power-groups: total within 5% of the sign-off figure"
