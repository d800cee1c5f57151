# Scan chain tracing on a database

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the scan elements behind a net, through buffers, inverters, the
# isolation clamps and the test-mode gates. Each is {kind object hop clamps}:
# kind flop, latch or port, and hop the load pin on the net itself through
# which it is reached.
proc next_scan_elements {net} {
    set found {}
    set queue [list [list $net "" 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net hop clamps
        set queue [lrange $queue 1 end]
        if {[$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_* [$bterm getName]]} {
                lappend found [list port $bterm $hop $clamps]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set first [expr {$hop eq "" ? $iterm : $hop}]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                lappend found [list flop $inst $first $clamps]
            } elseif {$pin eq "D" && [string match DLL* $master]} {
                lappend found [list latch $inst $first $clamps]
            } elseif {[regexp {^(BUF|INV|HB)} $master]
                      || ($pin eq "A" && [regexp {^u_(isolation_clamp|scan_output_gate)} [$inst getName]])} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue [list $out $first [expr {$clamps + [string match u_isolation_clamp* [$inst getName]]}]]
                }
            }
        }
    }
    return $found
}

proc next_scan_element {net} {
    set found [next_scan_elements $net]
    if {[llength $found] != 1} {
        error "net [$net getName] leads to [llength $found] scan elements"
    }
    return [lindex $found 0]
}

# Trace one chain: a list of {kind object hop} from the scan input to the
# scan output, hop being the load pin that leads to the element from the
# output net of the element before it
proc trace_chain {in_port} {
    global block
    set net [[$block findBTerm $in_port] getNet]
    set elements {}
    while {1} {
        lassign [next_scan_element $net] kind object hop clamps
        lappend elements [list $kind $object $hop $clamps]
        if {$kind eq "port"} {
            return $elements
        }
        set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
        if {$net eq "NULL"} {
            error "$in_port ends open at [$object getName]"
        }
    }
}

# Check that a load pin leads to nothing but the one scan element behind it,
# so that moving it leaves the function alone
proc check_dedicated {hop element_pin} {
    if {$hop eq $element_pin} {
        return
    }
    set queue [list $hop]
    while {[llength $queue]} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] leads to logic besides the scan chain"
        }
        set net [[$inst findITerm Y] getNet]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || $load eq $element_pin} {
                continue
            }
            lappend queue $load
        }
    }
}

proc element_pin {kind object} {
    switch $kind {
        flop {return [$object findITerm SI]}
        latch {return [$object findITerm D]}
        default {return $object}
    }
}

# Take a flop off its chain: the pin that led on from its output moves to the
# net that fed its scan input
proc bypass {inst} {
    global edits touched
    set scan_in [$inst findITerm SI]
    set in_net [$scan_in getNet]
    set out_net [[$inst findITerm QN] getNet]
    lassign [next_scan_element $out_net] kind object hop
    check_dedicated $hop [element_pin $kind $object]
    $hop disconnect
    $hop connect $in_net
    $scan_in disconnect
    lappend touched [$in_net getName] [$out_net getName]
    puts $edits "bypass [$inst getName]: [[$hop getInst] getName]/[[$hop getMTerm] getName] from [$out_net getName] to\
        [$in_net getName]"
}

# Put a flop into a chain after another flop
proc insert_after {inst previous} {
    global edits touched
    set out_net [[$previous findITerm QN] getNet]
    lassign [next_scan_element $out_net] kind object hop
    check_dedicated $hop [element_pin $kind $object]
    set inst_out [[$inst findITerm QN] getNet]
    $hop disconnect
    $hop connect $inst_out
    [$inst findITerm SI] connect $out_net
    lappend touched [$out_net getName] [$inst_out getName]
    puts $edits "insert [$inst getName] after [$previous getName]: [[$hop getInst] getName]/[[$hop getMTerm] getName]\
        from [$out_net getName] to [$inst_out getName]"
}

proc chain_flops {elements} {
    set flops {}
    foreach element $elements {
        if {[lindex $element 0] eq "flop"} {
            lappend flops [lindex $element 1]
        }
    }
    return $flops
}

proc clock_port {inst} {
    global block
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Write the chain report in the scan stage's format
proc write_chain_report {path aon_chains trace_chains trace_prefix} {
    global block dbu
    set file [open $path w]
    puts $file [format "%-18s %-18s %-10s %6s %8s %7s %10s %7s  %s" "scan input" "scan output" domain flops latches clamps \
        "length um" "out um" clocks]
    set lengths(always-on) {}
    set lengths(trace) {}
    set stitched 0
    foreach {kind count} [list aon $aon_chains trace $trace_chains] {
        for {set i 0} {$i < $count} {incr i} {
            set in_port "scan_${kind}_in\[$i\]"
            set out_port "scan_${kind}_out\[$i\]"
            set point [center [$block findBTerm $in_port]]
            set flops 0
            set latches 0
            set clamps 0
            set length 0
            set clocks {}
            set domain [expr {$kind eq "trace" ? "trace" : "always-on"}]
            foreach element [trace_chain $in_port] {
                lassign $element type object hop through
                incr clamps $through
                set next [center $object]
                incr length [distance $point $next]
                if {$type eq "port"} {
                    if {[$object getName] ne $out_port} {
                        error "$in_port reaches [$object getName] instead of $out_port"
                    }
                    set out_length [distance $point $next]
                } elseif {$type eq "flop"} {
                    incr flops
                    if {[string match $trace_prefix* [$object getName]] != ($kind eq "trace")} {
                        error "$in_port holds [$object getName] of the other domain"
                    }
                    set clock [clock_port $object]
                    if {[lindex $clocks end] ne $clock} {
                        if {[llength $clocks] && $latches < [llength $clocks]} {
                            error "$in_port changes clock at [$object getName] without a lockup latch"
                        }
                        lappend clocks $clock
                    }
                } else {
                    incr latches
                }
                set point $next
            }
            lappend lengths($domain) $flops
            incr stitched $flops
            puts $file [format "%-18s %-18s %-10s %6d %8d %7d %10.0f %7.1f  %s" $in_port $out_port $domain $flops \
                $latches $clamps [expr {$length / double($dbu)}] [expr {$out_length / double($dbu)}] \
                [join $clocks " -> "]]
        }
    }
    set spreads {}
    foreach domain {always-on trace} {
        set sorted [lsort -integer $lengths($domain)]
        puts $file [format "%s chains: %d, lengths %d to %d" $domain [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
        lappend spreads [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    puts $file "flops stitched: $stitched of $scan_flops"
    close $file
    puts [exec cat $path]
    if {$stitched != $scan_flops} {
        error "$stitched of $scan_flops scan flops are on chains"
    }
    foreach spread $spreads domain {always-on trace} {
        if {$spread > 1} {
            error "$domain chain lengths differ by $spread flops"
        }
    }
}
