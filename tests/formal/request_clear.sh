#!/usr/bin/env bash
# AHB request clear proof
# Exit status: 0 proved, 1 counterexample found, 2 undecided or not run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=${1:-$root/build/eco/src}
mode=${2:-proof}
limit=${PROOF_SECONDS:-300}
sby=${SBY:-sby}

case $mode in
    proof) name=request_clear from_reset=0 ;;
    fault) name=request_clear_fault from_reset=1 ;;
    synchronizer_fault) name=request_clear_synchronizer_fault from_reset=1 ;;
    *)
        echo "usage: request_clear.sh [SOURCE_ROOT] [fault|synchronizer_fault]" >&2
        exit 2
        ;;
esac

# Fail as undecided on anything that stops the run
stop() {
    echo "[$name] FAIL: $1"
    exit 2
}

if [ ! -d "$source_root" ]; then
    stop "no source root at $source_root"
fi
source_root=$(cd "$source_root" && pwd)
rtl=$source_root/rtl
build=$(mkdir -p "${FORMAL_DIR:-$root/build/eco/formal}" && cd "${FORMAL_DIR:-$root/build/eco/formal}" && pwd)
work=$build/$name
rm -rf "$work" "$work.sby"
mkdir -p "$work.rtl"

for tool in "$sby" yosys yosys-abc timeout; do
    command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
for file in ahb_bridge.v async_reset_synchronizer.v bit_synchronizer.v clock_gate.v; do
    [ -f "$rtl/$file" ] || stop "missing $rtl/$file"
    cp "$rtl/$file" "$work.rtl/$file"
done
echo "[$name] RTL from $rtl"

# Plant the fault in a copy and insist that the edit took
# Each edit must change exactly the lines named, so a change to the RTL that
# moves them stops the run instead of proving the unfaulted design.
plant() {
    local file=$1 lines=$2 edit=$3
    sed -i.orig "$edit" "$work.rtl/$file"
    local changed
    changed=$(diff "$work.rtl/$file.orig" "$work.rtl/$file" | grep -c '^[<>]')
    rm -f "$work.rtl/$file.orig"
    [ "$changed" -eq "$lines" ] || stop "the fault edit of $file changed $changed lines, expected $lines"
    echo "[$name] planted the fault in $file"
}

case $mode in
    fault)
        # Drop the reset term from the request flop, leaving its clear
        plant ahb_bridge.v 2 '/^ *end else if (reset) begin$/{N;/\n *request <= 1.b0;$/d}'
        ;;
    synchronizer_fault)
        # Take the reset from the first stage, releasing one edge early
        plant async_reset_synchronizer.v 2 's/assign reset = !second_stage;/assign reset = !first_stage;/'
        ;;
esac

# Write the job
cat > "$work.sby" <<SBY
[options]
mode prove
multiclock on
timeout $limit

[engines]
abc pdr

[script]
read_verilog -icells clock_gate_cell.v
read_verilog ahb_bridge.v async_reset_synchronizer.v bit_synchronizer.v clock_gate.v
read_verilog -formal -sv request_clear.sv
hierarchy -top request_clear -chparam FROM_RESET $from_reset
prep -top request_clear
select -assert-count 5 t:\$check r:FLAVOR=assert %i

[files]
$root/tests/formal/clock_gate_cell.v
$root/tests/formal/request_clear.sv
$work.rtl/ahb_bridge.v
$work.rtl/async_reset_synchronizer.v
$work.rtl/bit_synchronizer.v
$work.rtl/clock_gate.v
SBY

# Run the proof
echo "[$name] running sby with abc pdr (limit $limit s), work in $work"
start=$(date +%s)
timeout $((limit + 60)) "$sby" -f -d "$work" "$work.sby" > "$work.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary:|DONE|ERROR" "$work.log" | sed "s/^/[$name] sby: /" | head -n 12

status=none
[ -f "$work/status" ] && status=$(awk 'NR == 1 { print $1 }' "$work/status")
echo "$name $status $seconds" > "$work.result"

# Report the outcome
case $status in
    PASS)
        [ "$code" -eq 0 ] || stop "sby said PASS but exited $code"
        echo "[$name] PASS: every assertion proved in $seconds s"
        exit 0
        ;;
    FAIL)
        trace=$(find "$work" -name '*.vcd' | head -n 1)
        echo "[$name] FAIL: counterexample after $seconds s${trace:+, trace in $trace}"
        exit 1
        ;;
    *)
        tail -n 20 "$work.log"
        stop "no decision ($status, sby exit $code) after $seconds s"
        ;;
esac
