# Late clear of the bridge's request flop

set source $::env(FAULT_DB)
set target $::env(FAULT_DB_LATE_CLEAR)
set stages [expr {[info exists ::env(FAULT_DELAY_STAGES)] ? $::env(FAULT_DELAY_STAGES) : 2}]
read_db $source
set db [ord::get_db]
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# Find the request flop's clear
set flop [$block findInst {request$_DFFE_PN0P_}]
if {$flop eq "NULL"} {
    error "no request flop request\$_DFFE_PN0P_ in $source"
}
set clear [$flop findITerm RESETN]
set net [$clear getNet]
if {$net eq "NULL"} {
    error "the request flop's RESETN is unconnected in $source"
}

# Insert a chain of hold buffers in front of RESETN, stacked on the flop
# Nothing is routed or legalized, since only the arrival at RESETN matters,
# and the copy is for the reset path report's fault run alone.
set delay [$db findMaster HB4xp67_ASAP7_75t_R]
set location [$flop getLocation]
$clear disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $delay fault_late_clear_$stage]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    [$cell findITerm VDD] connect $vdd
    [$cell findITerm VSS] connect $vss
    set net [odb::dbNet_create $block fault_late_clear_net_$stage]
    [$cell findITerm Y] connect $net
}
$clear connect $net
puts "Inserted $stages HB4xp67 stages in front of request\$_DFFE_PN0P_/RESETN"

write_db $target
puts "Wrote $target"
