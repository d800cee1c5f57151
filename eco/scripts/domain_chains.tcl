# Trace domain rule for chains of added cells, and the query for always-on
# cells between a trace domain output and its clamps
#
# Sourced after the flow's domain.tcl, this wraps its added_cell_domain in
# every ECO step that adds cells. A cell whose loads are all clamps or trace
# cells takes the domain of the head of its chain of added cells: the first
# driver, up through added cells not yet decided, that has a domain. A chain
# of added buffers between a trace output and its clamps is so decided as a
# whole and joins PD_TRACE, where an always-on cell would take a floating
# input while the domain is off.

# The net on a cell's signal input (the last one, as the flow's rule reads
# it), or an empty string for a cell without one
proc cell_input_net {inst} {
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && ![$iterm isOutputSignal] && [$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    return [expr {$input eq "NULL" ? "" : $input}]
}

# The domain of a cell as decided so far: its own, or the one that the
# assignment noted in known, or an empty string
proc decided_domain {inst known} {
    set domain [cell_domain $inst]
    if {$domain eq "" && [dict exists $known [$inst getName]]} {
        set domain [dict get $known [$inst getName]]
    }
    return $domain
}

# The domain of the head of the chain of undecided added cells that drives a
# net; aon when a port or no cell drives it
proc chain_head_domain {net known} {
    set seen [dict create]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return aon
        }
        set domain [decided_domain $driver $known]
        if {$domain ne ""} {
            return $domain
        }
        set net [cell_input_net $driver]
        if {$net eq "" || [dict exists $seen [$driver getName]]} {
            return aon
        }
        dict set seen [$driver getName] 1
    }
}

# The flow's rule, with the domain of an undecided added driver taken from
# the head of its chain
if {[info procs flow_added_cell_domain] eq ""} {
    rename added_cell_domain flow_added_cell_domain
}
proc added_cell_domain {inst known} {
    set input [cell_input_net $inst]
    if {$input ne ""} {
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[decided_domain $driver $known] eq ""} {
                    dict set known [$driver getName] [chain_head_domain $input $known]
                }
                break
            }
        }
    }
    return [flow_added_cell_domain $inst $known]
}

# A buffer or an inverter of the kit, by its master's name
proc is_buffer_cell {inst} {
    return [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]
}

# Always-on cells between a trace domain output and its clamps. From every
# output of a PD_TRACE cell, the loads that are neither trace cells nor
# clamps are followed through buffers and inverters. Returns a dict with
# "cells", the always-on buffers and inverters so met (name -> instance), and
# "faults", every other always-on load or port on such a net, which no
# placement mends.
proc trace_output_crossings {} {
    global block
    set group [$block findGroup PD_TRACE]
    set nets {}
    foreach inst [$group getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set cells [dict create]
    set faults {}
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend faults "[$net getName] -> port [$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set load [$iterm getInst]
            if {[cell_domain $load] eq "trace" || [string match *clamp* [$load getName]]} {
                continue
            }
            if {![is_buffer_cell $load]} {
                lappend faults "[$net getName] -> [$load getName]/[[$iterm getMTerm] getName]"
                continue
            }
            dict set cells [$load getName] $load
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return [dict create cells $cells faults $faults]
}
