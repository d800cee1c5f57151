# Detailed routing of the ECO's steps

# Take the net of a pin that the router stopped on without an access point
# (DRT-1231), which it reports only in the log
proc stopped_pin_net {log} {
    global block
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

# Route in detail, and where the router stops on a pin without an access
# point (DRT-1231), take that net's wires off and route again, up to three
# times; the nets so routed again are added to the dict named by rerouted_var
proc detailed_route_retrying {report log rerouted_var} {
    upvar $rerouted_var rerouted
    set stops 0
    while {[catch {detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1} result]} {
        set net [stopped_pin_net $log]
        if {[incr stops] > 3 || $net eq "" || $net eq "NULL" || [$net getWire] eq "NULL"} {
            error "detailed routing stopped: $result"
        }
        puts "The router stopped on a pin of [$net getName] without an access point; its wires taken off"
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
    }
}

# Take the wires off a set of nets, which the detailed router then routes
# again along their guides; their names are added to the dict named by
# rerouted_var
proc take_wires_off {nets rerouted_var} {
    upvar $rerouted_var rerouted
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted [$net getName] 1
    }
}

# Every signal net, and the clock nets named in clock_names
proc nets_to_route {clock_names} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getSigType] eq "SIGNAL" || ([$net getSigType] eq "CLOCK" && [$net getName] in $clock_names)} {
            lappend nets $net
        }
    }
    return $nets
}

# Route a set of nets again from fresh guides: their wires come off, the
# global router gives them guides around the other nets' wires, and the
# detailed router routes them in rounds, each round routing again the nets
# at the markers that the one before left; returns the markers left.
# Lines go to the open channel file; reports are named after name.
proc route_from_fresh_guides {nets name file log rerouted_var} {
    global reports
    upvar $rerouted_var rerouted
    take_wires_off $nets rerouted
    pin_access
    global_route -congestion_report_file $reports/${name}_congestion.rpt -congestion_iterations 30 -verbose
    puts $file "nets routed again from fresh guides: [llength $nets]"
    for {set round 1} {1} {incr round} {
        set report $reports/${name}_$round.rpt
        detailed_route_retrying $report $log rerouted
        set markers [route_markers $report]
        puts $file "round $round: $markers markers"
        if {$markers == 0 || $round >= $::env(ECO_ROUTE_ROUNDS)} {
            return $markers
        }
        set marked [marker_nets $report]
        puts $file "round $round: routing again [llength $marked] nets at the markers"
        take_wires_off $marked rerouted
    }
}

# Set the routing layers and their adjustments as the flow's routing does
proc set_eco_routing_layers {} {
    set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
        -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
    foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
