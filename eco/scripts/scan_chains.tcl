# Scan chains around the AHB reset flops
set input $::env(FLOW_DIR)/domain_cells.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/chains.tcl

set edits [open $reports/eco_edits.txt w]
set touched {}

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

proc aon_chains {} {
    global chains
    set chains {}
    for {set i 0} {$i < $::env(SCAN_AON_CHAINS)} {incr i} {
        lappend chains [chain_flops [trace_chain "scan_aon_in\[$i\]"]]
    }
    return $chains
}

# Take the three AHB reset flops off the chains
set reset_flops [list [find_one_inst {u_ahb_reset_synchronizer.first_stage$*}] \
    [find_one_inst {u_ahb_reset_synchronizer.second_stage$*}] [find_one_inst {request$*}]]
foreach inst $reset_flops {
    bypass $inst
}

# Move flops into the short chain until every always-on chain is within one
# flop of the others
# The flop moved is a core_clk flop from the middle of a longest chain, put
# between two core_clk flops of the short chain, where the detour is
# shortest; a pair on the moved flop's own clock net costs no extra.
set clock_penalty [expr {20 * $dbu}]
while {1} {
    set chains [aon_chains]
    set lengths {}
    foreach chain $chains {
        lappend lengths [llength $chain]
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest <= 1} {
        break
    }
    set target [lsearch $lengths $shortest]
    set pairs {}
    set target_chain [lindex $chains $target]
    for {set i 0} {$i + 1 < [llength $target_chain]} {incr i} {
        set first [lindex $target_chain $i]
        set second [lindex $target_chain [expr {$i + 1}]]
        if {[clock_port $first] eq "core_clk" && [clock_port $second] eq "core_clk"} {
            lappend pairs [list $first $second]
        }
    }
    set best ""
    foreach chain $chains length $lengths {
        if {$length != $longest} {
            continue
        }
        foreach inst [lrange $chain 1 end-1] {
            if {[clock_port $inst] ne "core_clk"} {
                continue
            }
            set point [center $inst]
            set clock [[$inst findITerm CLK] getNet]
            foreach pair $pairs {
                lassign $pair first second
                set cost [expr {[distance [center $first] $point] + [distance $point [center $second]]
                    - [distance [center $first] [center $second]]}]
                foreach neighbour $pair {
                    if {[[$neighbour findITerm CLK] getNet] ne $clock} {
                        incr cost $clock_penalty
                    }
                }
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $inst $first]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no flop can move into scan_aon_in\[$target\]"
    }
    lassign $best cost inst previous
    puts $edits "move [$inst getName] into scan_aon_in\[$target\] after [$previous getName], detour\
        [format %.1f [expr {$cost / double($dbu)}]] um with clock penalties"
    bypass $inst
    insert_after $inst $previous
}

# Record the edits and the nets that they touched
close $edits
set file [open $flow_dir/eco_nets.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file
puts [exec cat $reports/eco_edits.txt]
write_db $flow_dir/scan_chains.odb
