#!/usr/bin/env bash
# Scan shift through every chain of the stitched netlist

cd "$(dirname "$0")/../.."
netlist=${1:?netlist}
mode=${2:-check}
check=check-scan-shift
[ "$mode" = fault ] && check=check-scan-shift-fault
source tests/sim/common.sh

report=${SCAN_REPORT:-build/flow/reports/scan_chains.txt}
macros=$source_root/tb/macros
need_tool iverilog vvp python3
need_file "$netlist" "$report" tests/sim/scan_shift_tb.v "$macros/fakeram_256x128.v" "$macros/fakeram_256x64.v" \
    "$kit_cells/empty.v"
work=$sim_build/$check
mkdir -p "$work"
progress "netlist $netlist, chain report $report, memory models from $macros"
tests/sim/cell_models.sh "$kit_cells" "$work/cells" || fail "cell models not written"

# Trace the chains, write the forces and run the shift; sets outcome to the
# verdict text and returns non-zero when the check fails
run_shift() {
    local netlist=$1 run=$2
    mkdir -p "$run"
    if ! python3 tests/sim/netlist.py chains "$netlist" --report "$report" --output "$run/scan_chains.vh" \
        > "$run/chains.log"; then
        cat "$run/chains.log"
        outcome="chain trace: $(grep -m 1 -E "trace failed|missing|traced|no chain report|on no chain|on [0-9]+ chains" \
            "$run/chains.log")"
        return 1
    fi
    cat "$run/chains.log"
    python3 tests/sim/netlist.py power "$netlist" --prefix scan_shift_tb.dut --output "$run/power_off.vh" ||
        fail "the netlist query failed"
    compile "$run/compile.log" -I "$run" -o "$run/scan_shift.vvp" -s scan_shift_tb tests/sim/scan_shift_tb.v \
        "$netlist" "$macros/fakeram_256x128.v" "$macros/fakeram_256x64.v" "$work"/cells/*.v
    simulate 900 "$run/simulation.log" "$run/scan_shift.vvp"
    grep -E "^(scan shift|SCAN|FIGURE)" "$run/simulation.log"
    if ! grep -q "^SCAN PASS" "$run/simulation.log"; then
        outcome=$(grep -m 1 -E "^scan shift: .*(expected|first known)|^SCAN FAIL" "$run/simulation.log")
        [ -n "$outcome" ] || outcome="no verdict in $run/simulation.log"
        return 1
    fi
    figure shifts shifts "$run/simulation.log"
    unchained=$(sed -n 's/^netlist: \([0-9]* [A-Za-z0-9_]*\) off the chains.*/\1/p' "$run/chains.log" | paste -sd, -)
    outcome="12 chains shifted $shifts bits each with the trace domain on, off (trace outputs clamped to 0) and back on, lengths traced in the netlist and equal to $report, ${unchained:-no} non-scan flops off the chains, $seconds s"
    return 0
}

# Plant two faults in turn: a trace chain's output clamp held open, and an
# always-on chain cut in its middle
if [ "$mode" = fault ]; then
    python3 tests/sim/netlist.py fault "$netlist" --open-clamp 1 --clamp-instance u_isolation_clamp_scan --output "$work/open_clamp.v" ||
        fail "the open clamp was not planted"
    run_shift "$work/open_clamp.v" "$work/open_clamp" &&
        fail "the check passed a netlist whose scan_trace_out[1] clamp is held open"
    progress "open clamp: $outcome"
    [[ "$outcome" == *"scan_trace_out[1] trace domain off"* ]] ||
        fail "the check failed on the open clamp, but not on scan_trace_out[1] while off: $outcome"

    python3 tests/sim/netlist.py fault "$netlist" --cut-chain aon2 --output "$work/cut_chain.v" ||
        fail "the chain cut was not planted"
    run_shift "$work/cut_chain.v" "$work/cut_chain" &&
        fail "the check passed a netlist whose scan_aon_in[2] chain is cut"
    progress "cut chain: $outcome"
    [[ "$outcome" == *"scan_aon_in[2]"* || "$outcome" == *"scan_aon_out[2]"* ]] ||
        fail "the check failed on the cut chain, but not on scan_aon_in[2]: $outcome"
    pass "the check failed on both planted faults (scan_trace_out[1] clamp held open, scan_aon_in[2] cut)"
fi

run_shift "$netlist" "$work/run" || fail "$outcome"
pass "$outcome, netlist $netlist"
