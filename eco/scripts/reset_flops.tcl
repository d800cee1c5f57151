# AHB reset flops with an asynchronous clear
set input $::env(FLOW_DIR)/scan_chains.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/chains.tcl

set db [ord::get_db]
set flop_master [$db findMaster $::env(ECO_CLEAR_FLOP)]
set tie_master [$db findMaster [lindex $::env(TIE_HIGH) 0]]
set tie_pin [lindex $::env(TIE_HIGH) 1]
set edits [open $reports/eco_edits.txt a]
set touched [split [string trim [exec cat $flow_dir/eco_nets.txt]] \n]

proc find_one_inst {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

# Find the clear: the net of ahb_reset_n behind its input buffer, which
# feeds the old synchronizer's first stage
set first [find_one_inst {u_ahb_reset_synchronizer.first_stage$*}]
set clear_net [[$first findITerm D] getNet]
set port_net [[$block findBTerm ahb_reset_n] getNet]
set buffer ""
foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] findITerm Y] ne "NULL" && [[[$iterm getInst] findITerm Y] getNet] eq $clear_net} {
        set buffer [$iterm getInst]
    }
}
if {$buffer eq ""} {
    error "the first stage's D net [$clear_net getName] is not ahb_reset_n's input buffer output"
}
puts $edits "clear net: [$clear_net getName], driven by [$buffer getName] from ahb_reset_n"

# Replace a scan flop with the clear flop of the new name at the same place,
# its set, and its D where asked, tied high
proc replace_flop {inst name tie_data} {
    global block flop_master tie_master tie_pin clear_net edits touched
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
            lappend touched [$net getName]
        }
    }
    if {[dict exists $nets SI]} {
        error "[$inst getName] is still on a scan chain at [[dict get $nets SI] getName]"
    }
    set old_name [$inst getName]
    set old_master [[$inst getMaster] getName]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $flop_master $name]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    $tie setOrient $orient
    $tie setLocation [expr {$x + [$flop_master getWidth]}] $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block "${name}_tie_net"]
    $tie_net setSigType SIGNAL
    [$tie findITerm $tie_pin] connect $tie_net
    lappend touched [$tie_net getName]

    [$flop findITerm CLK] connect [dict get $nets CLK]
    [$flop findITerm QN] connect [dict get $nets QN]
    [$flop findITerm RESETN] connect $clear_net
    [$flop findITerm SETN] connect $tie_net
    if {$tie_data} {
        [$flop findITerm D] connect $tie_net
    } else {
        [$flop findITerm D] connect [dict get $nets D]
    }
    puts $edits "replace $old_name ($old_master) with $name ([$flop_master getName]) and ${name}_tie\
        ([$tie_master getName]): CLK [[dict get $nets CLK] getName], D\
        [expr {$tie_data ? [$tie_net getName] : [[dict get $nets D] getName]}], QN [[dict get $nets QN] getName],\
        RESETN [$clear_net getName], SETN [$tie_net getName]"
}

# Replace the synchronizer's stages and the bridge's request flop
# The names are those that synthesis gives the patched RTL's flops, so that
# equivalence pairs them by name.
replace_flop $first {u_ahb_reset_synchronizer.first_stage$_DFF_PN0_} 1
replace_flop [find_one_inst {u_ahb_reset_synchronizer.second_stage$*}] {u_ahb_reset_synchronizer.second_stage$_DFF_PN0_} 0
replace_flop [find_one_inst {request$*}] {request$_DFFE_PN0P_} 0
lappend touched [$clear_net getName]

# Record the nets, and the chains as they now stand
close $edits
set file [open $flow_dir/eco_nets.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file
write_chain_report $reports/scan_chains.txt $::env(SCAN_AON_CHAINS) $::env(SCAN_TRACE_CHAINS) "u_$::env(TRACE_MODULE)/"
puts [exec cat $reports/eco_edits.txt]
write_db $flow_dir/reset_flops.odb
