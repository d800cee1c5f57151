#!/usr/bin/env bash
# Cell models of every threshold voltage
set -euo pipefail

kit=${1:?kit cell model folder}
out=${2:?output folder}
mode=${3:-check}
here=$(dirname "$0")
mkdir -p "$out"

# Write a copy of each RVT model file for the R, L and SL cell names
# Flop and latch outputs get a 10 ps delay and the clock tree's buffers none,
# so every flop samples before any flop output moves, whatever its depth in
# the tree. A zero-delay netlist can otherwise race on its short paths.
for vt in R L SL; do
    for model in "$kit"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF,SEQ}_RVT_*.v "$kit"/empty.v; do
        name=$(basename "$model" .v)
        [ "$name" = empty ] && name=empty_${vt}VT
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' \
            "$model" > "$out/${name/RVT/${vt}VT}.v"
    done
done
delayed=$(cat "$out"/asap7sc7p5t_SEQ_*.v | grep -c "buf #(0.01)" || true)
[ "$delayed" -gt 0 ] || { echo "cell models: no flop output found to delay"; exit 1; }
echo "cell models: $delayed flop and latch outputs delayed, $(cat "$out"/*.v | grep -c '^module') modules written to $out"

# Cut RESETN off the flop inside every copy of DFFASRHQNx1, for the fault run
if [ "$mode" = fault ]; then
    sed -i "s/^\(\s*\)not (int_fwire_s, delayed_RESETN);/\1not (int_fwire_s, 1'b1);/" "$out"/asap7sc7p5t_SEQ_*.v
    planted=$(cat "$out"/asap7sc7p5t_SEQ_*.v | grep -c "not (int_fwire_s, 1'b1);" || true)
    [ "$planted" -eq 3 ] || { echo "cell models: the fault was planted in $planted copies, not 3"; exit 1; }
    echo "cell models: planted fault, RESETN of DFFASRHQNx1 cut in the R, L and SL copies"
fi

# Run the clear, set and clock of the asynchronous flop on the copies
# The kit's models draw one notice per copy for a timing path that Icarus
# skips; every other message is kept.
if ! iverilog -g2012 -o "$out/async_flop.vvp" -s async_flop_tb "$here/async_flop_tb.v" "$out"/asap7sc7p5t_SEQ_*.v \
    > "$out/async_flop_compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/async_flop_compile.log" | tail -n 20
    echo "cell models: the asynchronous flop test did not compile"
    exit 1
fi
timeout 60 vvp -n "$out/async_flop.vvp" > "$out/async_flop.log" 2>&1 || true
grep -E "^(async flop|ASYNC FLOP)" "$out/async_flop.log" | head -n 8
if [ "$mode" = fault ]; then
    grep -q "^ASYNC FLOP FAIL" "$out/async_flop.log" ||
        { echo "cell models: the asynchronous flop test passed the copies without a clear"; exit 1; }
    echo "cell models: the asynchronous flop test failed on the planted fault"
    exit 0
fi
grep -q "^ASYNC FLOP PASS" "$out/async_flop.log" ||
    { echo "cell models: DFFASRHQNx1 does not clear, set and clock as specified (log in $out/async_flop.log)"; exit 1; }
