# Always-on cells between trace domain outputs and their clamps in the
# database CROSSINGS_DB, found by the ECO's query; fails if there is any, or
# any other always-on load of a trace output
read_db $::env(CROSSINGS_DB)
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/domain.tcl
source $::env(ECO_SCRIPTS)/domain_chains.tcl
set found [trace_output_crossings]
set cells [dict get $found cells]
foreach name [lsort [dict keys $cells]] {
    set inst [dict get $cells $name]
    set power ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            set power [[$iterm getNet] getName]
        }
    }
    puts "FAIL always-on cell between a trace output and its clamp: $name ([[$inst getMaster] getName], supply $power)"
}
foreach fault [dict get $found faults] {
    puts "FAIL always-on load of a trace output that is neither clamp nor buffer: $fault"
}
set group [$block findGroup PD_TRACE]
puts "PD_TRACE: [llength [$group getInsts]] cells; always-on cells between trace outputs and clamps: [dict size $cells];\
    other always-on loads: [llength [dict get $found faults]]"
if {[dict size $cells] || [llength [dict get $found faults]]} {
    error "always-on cells between trace outputs and their clamps"
}
