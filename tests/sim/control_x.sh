#!/usr/bin/env bash
# Unknown control outputs of the RTL after reset

cd "$(dirname "$0")/../.."
mode=${1:-check}
check=check-control-x
[ "$mode" = fault ] && check=check-control-x-fault
source tests/sim/common.sh

macros=$source_root/tb/macros
need_tool iverilog vvp
need_file tests/sim/control_x_tb.v "$macros/fakeram_256x128.v" "$macros/fakeram_256x64.v" \
    "$kit_cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
work=$sim_build/$check
mkdir -p "$work"
rtl=("$source_root"/rtl/*.v)
[ -f "${rtl[0]}" ] || fail "no RTL in $source_root/rtl/"
progress "RTL from $source_root/rtl, ${#rtl[@]} files"

# Plant the fault: the FTQ's fetch_valid register loses its reset
if [ "$mode" = fault ]; then
    queue=$source_root/rtl/fetch_target_queue.v
    need_file "$queue"
    faulty=$work/fetch_target_queue.v
    sed "/^ *fetch_valid_q <= 1'b0;/d" "$queue" > "$faulty"
    removed=$(( $(wc -l < "$queue") - $(wc -l < "$faulty") ))
    [ "$removed" -eq 1 ] || fail "the fault was not planted ($removed lines removed from $queue)"
    progress "planted fault: fetch_valid_q without reset in $faulty"
    for index in "${!rtl[@]}"; do
        [ "${rtl[$index]}" = "$queue" ] && rtl[$index]=$faulty
    done
fi

# The clamps and the trace clock gate are kit cells, so the kit's models come in
compile "$work/compile.log" -o "$work/control_x.vvp" -s control_x_tb tests/sim/control_x_tb.v "${rtl[@]}" \
    "$macros/fakeram_256x128.v" "$macros/fakeram_256x64.v" \
    "$kit_cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
simulate 120 "$work/simulation.log" "$work/control_x.vvp"
grep -E "^control x:|^CONTROL X" "$work/simulation.log"

figure core_cycles core_cycles_checked "$work/simulation.log"
figure ahb_cycles ahb_cycles_checked "$work/simulation.log"
if [ "$mode" = fault ]; then
    grep -q "^CONTROL X PASS" "$work/simulation.log" && fail "the check passed the RTL with the planted fault"
    grep -q "^control x: fetch_valid unknown" "$work/simulation.log" ||
        fail "the check did not fail on fetch_valid, the planted fault"
    pass "the check failed on the planted fault (fetch_valid unknown without its reset)"
fi
grep -q "^CONTROL X PASS" "$work/simulation.log" ||
    fail "$(sed -n 's/^CONTROL X FAIL //p' "$work/simulation.log" | head -n 1)"
pass "fetch_valid, fetch_slot_valid, ahb_hreadyout and ahb_hresp known in $core_cycles core and $ahb_cycles AHB cycles after reset, RTL of $source_root, $seconds s"
