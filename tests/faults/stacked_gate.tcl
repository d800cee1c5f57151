# Second clock gate in series ahead of the first gate by name
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
if {![llength $gates]} {
    error "no clock gate to stack a second one on"
}
set gate [$block findInst [lindex [lsort $gates] 0]]

# Feed the gate's clock through the new gate, on the same enables
set clock [$gate findITerm CLK]
set clock_net [$clock getNet]
set stacked [odb::dbInst_create $block [$gate getMaster] planted_stacked_gate]
set stacked_net [odb::dbNet_create $block planted_stacked_gate_clock]
$clock disconnect
[$stacked findITerm CLK] connect $clock_net
[$stacked findITerm GCLK] connect $stacked_net
foreach pin {ENA SE} {
    [$stacked findITerm $pin] connect [[$gate findITerm $pin] getNet]
}
$clock connect $stacked_net
$stacked setLocation {*}[$gate getLocation]
$stacked setPlacementStatus PLACED
puts "Inserted planted_stacked_gate ahead of [$gate getName]"
