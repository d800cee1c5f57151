# Two cells in five swapped to their SLVT twins
set candidates {}
set functional 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr functional
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    } elseif {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
        lappend candidates [list $inst $stem]
    }
}
set wanted [expr {int(ceil(0.4 * $functional)) - $slvt}]
set swapped 0
foreach candidate $candidates {
    if {$swapped >= $wanted} {
        break
    }
    lassign $candidate inst stem
    set twin [[ord::get_db] findMaster ${stem}SL]
    set master [$inst getMaster]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        continue
    }
    if {[$inst swapMaster $twin]} {
        incr swapped
    }
}
if {$swapped < $wanted} {
    error "only $swapped of $wanted cells have an SLVT twin of the same size"
}
puts "Swapped $swapped of $functional functional cells to SLVT masters of the same size"
