#!/usr/bin/env bash
# Four-state power cycle of the gate-level netlist

cd "$(dirname "$0")/../.."
netlist=${1:?netlist}
mode=${2:-check}
check=check-power-cycle
[ "$mode" = fault ] && check=check-power-cycle-fault
source tests/sim/common.sh

# The clamp of trace_sweep_done, whose unknown value reaches STATUS
fault_clamp=3

bench=$source_root/tb/next_fetch_predictor_tb.sv
macros=$source_root/tb/macros
cases=$source_root/tests/cases
need_tool iverilog vvp python3
need_file "$netlist" "$bench" "$macros/fakeram_256x128.v" "$macros/fakeram_256x64.v" \
    tests/sim/power_cycle_top.v "$cases/programs.hex" "$kit_cells/empty.v"
work=$sim_build/$check
mkdir -p "$work"
progress "netlist $netlist, bench and RTL from $source_root"

# Prepare the cell models, the Icarus copy of the bench and the power-off forces
tests/sim/cell_models.sh "$kit_cells" "$work/cells" || fail "cell models not written"
python3 tests/sim/icarus_bench.py "$bench" "$work/next_fetch_predictor_tb.sv" --cases "$cases" ||
    fail "the Icarus copy of the bench was not written"

# Run the bench copy on the RTL first, so that a fault of the copy is not
# taken for one of the netlist
rtl=("$source_root"/rtl/*.v)
[ -f "${rtl[0]}" ] || fail "no RTL in $source_root/rtl/"
compile "$work/rtl_compile.log" -o "$work/rtl.vvp" -s next_fetch_predictor_tb "$work/next_fetch_predictor_tb.sv" \
    "${rtl[@]}" "$macros/fakeram_256x128.v" "$macros/fakeram_256x64.v" "$work"/cells/*_RVT_*.v
simulate 120 "$work/rtl_simulation.log" "$work/rtl.vvp" +test=power_cycle
grep -q "^BENCH PASS" "$work/rtl_simulation.log" || fail "the Icarus copy of the bench fails on the RTL"
figure rtl_resume resume_cycles "$work/rtl_simulation.log"
progress "RTL reference: BENCH PASS, resume_cycles $rtl_resume"

# Plant the fault in a copy of the netlist
if [ "$mode" = fault ]; then
    python3 tests/sim/netlist.py fault "$netlist" --open-clamp "$fault_clamp" --output "$work/netlist.v" ||
        fail "the fault was not planted"
    netlist=$work/netlist.v
fi
python3 tests/sim/netlist.py power "$netlist" --output "$work/power_off.vh" || fail "the netlist query failed"

# Run the bench's power_cycle test beside the power model
compile "$work/compile.log" -I "$work" -o "$work/power_cycle.vvp" -s next_fetch_predictor_tb -s power_cycle_top \
    "$work/next_fetch_predictor_tb.sv" tests/sim/power_cycle_top.v "$netlist" \
    "$macros/fakeram_256x128.v" "$macros/fakeram_256x64.v" "$work"/cells/*.v
simulate 1200 "$work/simulation.log" "$work/power_cycle.vvp" +test=power_cycle
grep -E "^(cycle|power model|power_cycle|summary|MONITOR|BENCH|CHECK FAIL|FIGURE)" "$work/simulation.log"

# Judge the bench, the monitor and the resume figure
bench_failure=$(grep -m 1 -E "^(CHECK FAIL|BENCH FAIL)" "$work/simulation.log")
monitor_failure=$(sed -n 's/^MONITOR FAIL //p' "$work/simulation.log" | head -n 1)
if [ "$mode" = fault ]; then
    grep -q "^MONITOR PASS" "$work/simulation.log" && grep -q "^BENCH PASS" "$work/simulation.log" &&
        fail "the check passed a netlist with the clamp of bit $fault_clamp held open"
    grep -q "^MONITOR unknown .*(trace domain off)" "$work/simulation.log" ||
        fail "the check failed, but not on an unknown output while the trace domain was off"
    pass "the check failed on the planted fault (an unknown output while off, clamp of bit $fault_clamp held open)"
fi
grep -q "^BENCH PASS" "$work/simulation.log" && grep -q "^MONITOR PASS" "$work/simulation.log" ||
    fail "${monitor_failure:+monitor: $monitor_failure; }bench: ${bench_failure:-no verdict}"
figure resume resume_cycles "$work/simulation.log"
figure core_cycles monitor_core_cycles "$work/simulation.log"
figure ahb_cycles monitor_ahb_cycles "$work/simulation.log"
figure off_cycles off_cycles "$work/simulation.log"
[ "$resume" -le 300 ] || fail "trace predictions resumed $resume cycles after power_good rose, limit 300"
pass "resume_cycles $resume (limit 300, RTL $rtl_resume), $off_cycles cycles off, no unknown output in $core_cycles core and $ahb_cycles AHB cycles, netlist $netlist, bench of $source_root, $seconds s"
