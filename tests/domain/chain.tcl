# Planted chains of added cells around trace domain outputs and their
# clamps, put in domains by the rule that the ECO's steps use
# (DOMAIN_RULE=eco) or by the flow's own (DOMAIN_RULE=flow). Fails unless
# every planted cell lands in the domain listed for it below, and unless the
# query for always-on cells between trace outputs and clamps finds none.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip chain_case]
source $::env(FLOW_SCRIPTS)/domain.tcl
source $::env(ECO_SCRIPTS)/domain_chains.tcl
if {![info exists ::env(DOMAIN_RULE)]} {
    set ::env(DOMAIN_RULE) eco
}
if {$::env(DOMAIN_RULE) eq "flow"} {
    # The flow's rule, as domain.tcl defines it, without the wrapper
    source $::env(FLOW_SCRIPTS)/domain.tcl
} elseif {$::env(DOMAIN_RULE) ne "eco"} {
    error "DOMAIN_RULE is $::env(DOMAIN_RULE), not eco or flow"
}
puts "rule: $::env(DOMAIN_RULE)"

proc cell {name master} {
    global block db
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "no master $master"
    }
    return [odb::dbInst_create $block $found $name]
}
proc wire {name args} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    foreach pin $args {
        lassign [split $pin :] inst_name term
        set iterm [[$block findInst $inst_name] findITerm $term]
        if {$iterm eq "NULL"} {
            error "no pin $pin"
        }
        $iterm connect $net
    }
}

# The netlist: trace cells in PD_TRACE, clamps and the clamp control outside
set buffer BUFx2_ASAP7_75t_R
set inverter INVx1_ASAP7_75t_R
set group [odb::dbGroup_create $block PD_TRACE]
foreach name {trace_a trace_b trace_c trace_load_c trace_load_d} {
    $group addInst [cell u_trace_domain/$name $inverter]
}
foreach i {0 1 2} {
    cell u_isolation_clamp.bit_clamp\[$i\].u_cell AND2x2_ASAP7_75t_R
    cell aon_sink_$i $inverter
    wire clamped_$i u_isolation_clamp.bit_clamp\[$i\].u_cell:Y aon_sink_$i:A
}
foreach name {u_power_control.clamp_driver aon_source_d aon_source_e aon_sink_e} {
    cell $name $inverter
}
mark_netlist_cells

# The added cells, each with the domain that it must take
set expected {}
proc added {name domain} {
    global buffer expected
    cell $name $buffer
    lappend expected $name $domain
}
# A: a chain of two between a trace output and its clamp joins the domain;
# a chain of two on the clamps' enable stays always-on
added chain_a1 trace
added chain_a2 trace
wire trace_a_out u_trace_domain/trace_a:Y chain_a1:A
wire chain_a1_out chain_a1:Y chain_a2:A
wire chain_a2_out chain_a2:Y u_isolation_clamp.bit_clamp\[0\].u_cell:A
added enable_1 aon
added enable_2 aon
wire clamp u_power_control.clamp_driver:Y enable_1:A
wire enable_1_out enable_1:Y enable_2:A
wire enable_2_out enable_2:Y u_isolation_clamp.bit_clamp\[0\].u_cell:B \
    u_isolation_clamp.bit_clamp\[1\].u_cell:B u_isolation_clamp.bit_clamp\[2\].u_cell:B
# B: one buffer between a trace output and its clamp
added single_b trace
wire trace_b_out u_trace_domain/trace_b:Y single_b:A
wire single_b_out single_b:Y u_isolation_clamp.bit_clamp\[1\].u_cell:A
# C: a buffer that drives a trace cell and a second buffer before the clamp
added fork_c1 trace
added fork_c2 trace
wire trace_c_out u_trace_domain/trace_c:Y fork_c1:A
wire fork_c1_out fork_c1:Y u_trace_domain/trace_load_c:A fork_c2:A
wire fork_c2_out fork_c2:Y u_isolation_clamp.bit_clamp\[2\].u_cell:A
# D: a chain from an always-on cell to a trace cell joins the domain
added into_d1 trace
added into_d2 trace
wire aon_d_out aon_source_d:Y into_d1:A
wire into_d1_out into_d1:Y into_d2:A
wire into_d2_out into_d2:Y u_trace_domain/trace_load_d:A
# E: a chain between always-on cells stays always-on
added aon_e1 aon
added aon_e2 aon
wire aon_e_out aon_source_e:Y aon_e1:A
wire aon_e1_out aon_e1:Y aon_e2:A
wire aon_e2_out aon_e2:Y aon_sink_e:A

assign_added_cells
set failed 0
foreach {name domain} $expected {
    set got [cell_domain [$block findInst $name]]
    set verdict [expr {$got eq $domain ? "ok" : "FAIL"}]
    puts [format "%-4s %-10s %-6s (expected %s)" $verdict $name $got $domain]
    if {$got ne $domain} {
        incr failed
    }
}
set crossings [dict get [trace_output_crossings] cells]
puts "always-on cells between trace outputs and clamps: [llength [dict keys $crossings]] [dict keys $crossings]"
foreach fault [dict get [trace_output_crossings] faults] {
    puts "FAIL always-on load of a trace output: $fault"
    incr failed
}
if {$failed || [dict size $crossings]} {
    error "$failed planted cells in the wrong domain, [dict size $crossings] always-on cells between trace outputs and clamps"
}
puts "every planted cell in its domain"
