# Clock gate check
source [file join [file dirname [info script]] common.tcl]
read_layout
plant_fault

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follow a clock pin back to its port through buffers, inverters and gates,
# and return the port, empty when none is reached, and the gates passed
proc clock_path {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gates]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $gates]
}

# Follow a net back through buffers to the input port that drives it
proc port_behind {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Trace every register clock pin, SRAMs included, back to its port
puts "Tracing the register clock pins"
set registers 0
set fanout [dict create]
set stacked {}
set portless {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [$inst findITerm clk]
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DH|DL)} [$master getName]]} {
        set pin [$inst findITerm CLK]
    } else {
        continue
    }
    if {$pin eq "NULL"} {
        continue
    }
    incr registers
    lassign [clock_path $pin] port gates
    if {$port eq ""} {
        lappend portless [$inst getName]
    }
    if {[llength $gates] > 1} {
        lappend stacked "[$inst getName] ([join $gates { <- }])"
    }
    if {[llength $gates]} {
        dict incr fanout [lindex $gates 0]
    }
}

# Report each gate with its flops, place and test enable
puts [format "%-56s %-10s %7s %10s %10s  %s" gate domain flops "x um" "y um" "SE from"]
set gates 0
set loose {}
set gate_stacked {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set name [$inst getName]
    set domain [expr {[$inst getGroup] ne "NULL" ? "trace" : "always-on"}]
    set enable [[$inst findITerm SE] getNet]
    set source [expr {$enable eq "NULL" ? "" : [port_behind $enable]}]
    if {$source ne "scan_enable"} {
        lappend loose "$name ([expr {$enable eq "NULL" ? "open" : [$enable getName]}])"
    }
    lassign [clock_path [$inst findITerm CLK]] port upstream
    if {[llength $upstream]} {
        lappend gate_stacked "$name ([join $upstream { <- }])"
    }
    lassign [$inst getLocation] x y
    puts [format "%-56s %-10s %7d %10.3f %10.3f  %s" $name $domain \
        [expr {[dict exists $fanout $name] ? [dict get $fanout $name] : 0}] [um $x] [um $y] \
        [expr {$source eq "" ? "no port" : $source}]]
}

verdict gates [expr {$gates > 0}] "[count $gates] clock gates, [count [tcl::mathop::+ 0 {*}[dict values $fanout]]] of [count $registers] register clock pins behind one"
verdict series [expr {[llength $stacked] == 0 && [llength $gate_stacked] == 0 && [llength $portless] == 0}] \
    "[llength $stacked] register clock pins behind two or more gates[first_few $stacked],\
    [llength $gate_stacked] gates behind another gate[first_few $gate_stacked],\
    [llength $portless] reaching no clock port[first_few $portless]"
verdict scan_enable [expr {[llength $loose] == 0}] \
    "[llength $loose] of $gates gates with SE off the scan_enable port[first_few $loose]"

finish check_gates
