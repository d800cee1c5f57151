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
