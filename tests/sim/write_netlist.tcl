# Netlist of a stitched database, for the scan simulation

set database $::env(SIM_DATABASE)
set netlist $::env(SIM_NETLIST)
read_db $database

# Leave out the physical-only cells, as the hand-off netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist
puts "netlist of $database written to $netlist"
