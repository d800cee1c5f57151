# Deliberate fault: the second flop of the first always-on chain moved into the second chain
source eco/scripts/chains.tcl
set edits stdout
set touched {}
set moved [lindex [chain_flops [trace_chain "scan_aon_in\[0\]"]] 1]
set after [lindex [chain_flops [trace_chain "scan_aon_in\[1\]"]] 1]
bypass $moved
insert_after $moved $after
