# SLVT share check
source [file join [file dirname [info script]] common.tcl]
read_layout
plant_fault

# Count standard cells by threshold voltage, functional cells apart from fill, decap and taps
set tally [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER" && [string match DECAP* $name]} {
        set kind decap
    } elseif {$type eq "CORE_SPACER"} {
        set kind fill
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } else {
        set kind functional
    }
    dict incr tally "$kind $flavour"
}
proc tally_of {kinds flavours} {
    global tally
    set total 0
    foreach kind $kinds {
        foreach flavour $flavours {
            if {[dict exists $tally "$kind $flavour"]} {
                incr total [dict get $tally "$kind $flavour"]
            }
        }
    }
    return $total
}
set all_flavours {R L SL SRAM}
puts [format "%-11s %8s %8s %8s %8s" kind RVT LVT SLVT SRAM]
foreach kind {functional fill decap taps} {
    puts [format "%-11s %8d %8d %8d %8d" $kind {*}[lmap flavour $all_flavours {tally_of $kind $flavour}]]
}

set functional [tally_of functional $all_flavours]
set functional_slvt [tally_of functional SL]
set every_kind {functional fill decap taps}
set cells [tally_of $every_kind $all_flavours]
set cells_slvt [tally_of $every_kind SL]
if {$functional == 0 || [llength $unknown]} {
    verdict slvt 0 "[count $functional] functional cells, [llength $unknown] standard cells of no known threshold voltage[first_few [lsort -unique $unknown]]"
} else {
    set share [expr {double($functional_slvt) / $functional}]
    set limit [require_env LAYOUT_SLVT_SHARE]
    verdict slvt [expr {$share <= $limit}] [format \
        "%.1f%% of functional cells are SLVT (%s of %s, without fill, decap and taps), at most %.0f%%; %.1f%% with them (%s of %s)" \
        [expr {100 * $share}] [count $functional_slvt] [count $functional] [expr {100 * $limit}] \
        [expr {100.0 * $cells_slvt / $cells}] [count $cells_slvt] [count $cells]]
}

finish check_slvt
