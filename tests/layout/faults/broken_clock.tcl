# Delay chain before one SRAM clock pin, and one register cut off its clock

# Two delay cells before the clock pin of the first bank by name
set stages 2
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getName]
    }
}
set bank [$block findInst [lindex [lsort $banks] 0]]
set pin [$bank findITerm clk]
set net [$pin getNet]
set box [$pin getBBox]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
$pin disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $delay_cell planted_clock_delay_$stage]
    set output [odb::dbNet_create $block planted_clock_delay_$stage]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set net $output
}
$pin connect $net
puts "Inserted $stages delay cells before [$bank getName]/clk"

# Clock pin of the first scan flop by name left open
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set flop [$block findInst [lindex [lsort $flops] 0]]
[$flop findITerm CLK] disconnect
puts "Disconnected [$flop getName]/CLK"
