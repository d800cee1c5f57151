# Routing of the nets that the ECO touched
set input $::env(FLOW_DIR)/place.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/domain.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
    -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Take the wires off a set of nets and route them again globally
# Their pins are connected again inside the incremental window, because the
# edits were made in earlier sessions and the global router takes only nets
# that change while the window is open.
proc route_again {nets} {
    global rerouted
    global_route -start_incremental
    foreach net $nets {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted [$net getName] 1
    }
    global_route -end_incremental
}

# Take the net of a pin that the router stopped on without an access point
# (DRT-1231), which it reports only in the log
proc stopped_pin_net {} {
    global block
    set log $::env(ECO_ROUTE_LOG)
    if {![file exists $log]} {
        return ""
    }
    set file [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} {
        return ""
    }
    regexp {^(.*)/([^/]+)$} [lindex $pins end] -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
        return ""
    }
    return [[$inst findITerm $term] getNet]
}

# Find the signal nets whose wires come within ECO_ROUTE_REACH of a marker
# A marker that a round leaves can stand between two wires that the router
# keeps in place, so the next round takes every wire around it off.
proc nets_near_markers {report} {
    global block dbu
    set reach [expr {round($::env(ECO_ROUTE_REACH) * $dbu)}]
    set boxes {}
    foreach {x0 y0 x1 y1} [regexp -all -inline -- {-?[0-9.]+} [join [regexp -all -inline {bbox = \([^)]*\) - \([^)]*\)} \
        [exec cat $report]]]] {
        lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
            [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    }
    set nets [marker_nets $report]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" || $net in $nets} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set near 0
        while {!$near && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
                continue
            }
            lassign [$decoder getPoint] x y
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                    set near 1
                    break
                }
            }
        }
        if {$near} {
            lappend nets $net
        }
    }
    return $nets
}

# Route the touched nets
set rerouted [dict create]
set nets {}
foreach name [split [string trim [exec cat $flow_dir/eco_nets.txt]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the database"
    }
    lappend nets $net
}
route_again $nets
set file [open $reports/eco_route.txt w]
puts $file "nets touched by the edits: [llength $nets]"

# Route in detail, in rounds
# The router can stop on a pin without an access point on a net that the ECO
# did not touch; that net's wires come off and the round runs again. Markers
# that a round leaves stand between a touched net and a neighbour whose old
# wires the router keeps, so the next round routes the neighbours again too.
# No cell moves.
for {set round 1} {1} {incr round} {
    set report $reports/eco_route_$round.rpt
    set stops 0
    while {[catch {detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1} result]} {
        set net [stopped_pin_net]
        if {[incr stops] > 3 || $net eq "" || $net eq "NULL" || [$net getWire] eq "NULL"} {
            close $file
            error "detailed routing stopped: $result"
        }
        puts $file "round $round: the router stopped on a pin of [$net getName] without an access point; its wires taken off"
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
    }
    set markers [route_markers $report]
    puts $file "round $round: $markers markers"
    if {$markers == 0 || $round >= $::env(ECO_ROUTE_ROUNDS)} {
        break
    }
    set neighbours [nets_near_markers $report]
    puts $file "round $round: routing again [llength $neighbours] nets near the markers: [join [lmap net $neighbours {$net getName}]]"
    route_again $neighbours
}
set unrouted [expr {![design_is_routed]}]
check_antennas -report_file $reports/eco_antennas.rpt
puts $file "markers: $markers, unrouted: $unrouted"
puts $file "nets routed again: [dict size $rerouted]"
set names [open $reports/eco_nets_rerouted.txt w]
puts $names [join [lsort [dict keys $rerouted]] \n]
close $names
if {$markers > 0 || $unrouted} {
    close $file
    write_db $flow_dir/eco_failed.odb
    error "the ECO's routing left $markers markers[expr {$unrouted ? " and unrouted nets" : ""}]"
}

# Extract and time the routed ECO
write_db $flow_dir/eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco.spef
}
reread_constraints
report_slack $file "ECO routed, extracted"
close $file
puts [exec cat $reports/eco_route.txt]
