# Power intent of the hand-off netlist
set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]

# Write a name as the netlist does, escaped where it holds more than a plain
# identifier, since the flat netlist keeps the RTL hierarchy in its names. The
# database marks brackets that select no bus bit with a backslash, which the
# netlist leaves out.
proc netlist_name {name} {
    regsub -all {\\(.)} $name {\1} name
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        return $name
    }
    return "\\$name"
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the final database"
    }
    return $net
}

# Collect the trace domain's cells as the netlist holds them
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set group [$block findGroup PD_TRACE]
if {$group eq "NULL"} {
    error "no PD_TRACE group in the final database"
}
set elements {}
foreach inst [$group getInsts] {
    if {[[$inst getMaster] getType] ni $physical} {
        lappend elements [netlist_name [$inst getName]]
    }
}
set elements [lsort $elements]

# Name a pin as the netlist does: after an escaped instance name a space
# ends the name
proc pin_name {iterm} {
    set inst [netlist_name [[$iterm getInst] getName]]
    set separator [expr {[string index $inst 0] eq "\\" ? " /" : "/"}]
    return "$inst$separator[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# Find the pins at which the scan outputs leave the trace domain, back from
# each scan clamp through any buffers outside the domain
set scan_pins {}
foreach inst [$block getInsts] {
    if {![regexp {^u_isolation_clamp_scan\.bit_clamp\\\[\d+\\\]\.u_cell$} [$inst getName]]} {
        continue
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    while {[[$driver getInst] getGroup] ne $group} {
        set buffer [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            error "the scan clamp [$inst getName] is driven from [$buffer getName] outside the trace domain"
        }
        set driver [driver_of [[$buffer findITerm A] getNet]]
    }
    lappend scan_pins [pin_name $driver]
}
if {[llength $scan_pins] != 4} {
    error "found [llength $scan_pins] scan clamps, not 4"
}
set scan_pins [lsort $scan_pins]

# Take the clamp enables from the nets that the RTL names, each low to clamp
set clamp_enable [netlist_name [[find_net u_isolation_clamp.pass] getName]]
set scan_clamp_enable [netlist_name [[find_net u_isolation_clamp_scan.pass] getName]]

set file [open $views/$design.upf w]
puts $file "# Next-fetch predictor power intent, as built
# Written by the views step from the final database. Names are those of the
# flat netlist of the same views. A name that holds more than a plain
# identifier is a Verilog escaped identifier in braces, which a space ends
# before a pin's /PIN.

upf_version 2.1

# Domains
create_power_domain PD_AON -elements {.}
create_power_domain PD_TRACE -elements {"
foreach element $elements {
    puts $file "    {$element}"
}
puts $file "}

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_TRACE
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_TRACE
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_TRACE -ports VDD_TRACE
connect_supply_net VSS -ports VSS

# Primary supplies
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TRACE -primary_power_net VDD_TRACE -primary_ground_net VSS

# Isolation of the trace domain outputs
# The netlist already holds the clamps, one AND2x2_ASAP7_75t_R on VDD for each
# trace domain output, whose second input is the enable below. These
# strategies describe them, so no tool should insert more. The scan outputs'
# clamps also close outside test mode, so they have an enable of their own,
# and their strategy names their pins to take precedence over the domain's.
set_isolation iso_trace_outputs -domain PD_TRACE \\
    -applies_to outputs \\
    -clamp_value 0 \\
    -isolation_power_net VDD \\
    -isolation_ground_net VSS \\
    -isolation_signal {$clamp_enable} \\
    -isolation_sense low \\
    -location parent

set_isolation iso_trace_scan_outputs -domain PD_TRACE \\
    -elements {"
foreach pin $scan_pins {
    puts $file "        {$pin}"
}
puts $file "    } \\
    -clamp_value 0 \\
    -isolation_power_net VDD \\
    -isolation_ground_net VSS \\
    -isolation_signal {$scan_clamp_enable} \\
    -isolation_sense low \\
    -location parent

# Supply states
add_port_state VDD -state {VDD_ON 0.70}
add_port_state VDD_TRACE -state {TRACE_ON 0.70} -state {TRACE_OFF off}
add_port_state VSS -state {GROUND 0.00}

# Power state table
create_pst nfp_power_states -supplies {VDD VDD_TRACE VSS}
add_pst_state trace_on -pst nfp_power_states -state {VDD_ON TRACE_ON GROUND}
add_pst_state trace_off -pst nfp_power_states -state {VDD_ON TRACE_OFF GROUND}"
close $file
puts "Power intent written to $views/$design.upf: [llength $elements] PD_TRACE cells, [llength $scan_pins] scan clamps"
exit
