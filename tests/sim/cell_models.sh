#!/usr/bin/env bash
# Cell models of every threshold voltage
set -euo pipefail

kit=${1:?kit cell model folder}
out=${2:?output folder}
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
