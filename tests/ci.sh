#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/next_fetch_predictor.toml
out=build/ci
mkdir -p "$out"
passed=0
failed=0

# Record one check's outcome
check() {
    local name=$1
    shift
    echo "[ci] $name: running"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "[ci] $name: pass"
        passed=$((passed + 1))
    else
        tail -n 25 "$out/$name.log"
        echo "[ci] $name: FAIL (log in $out/$name.log)"
        failed=$((failed + 1))
    fi
}

# Run the function checks beside the flow, since both take minutes
echo "[ci] function checks and flow start side by side"
( signoff run "$config" --only lock,design,bench,mutants,coverage -j 6 --out "$out/function" \
    > "$out/function.log" 2>&1; echo $? > "$out/function.status" ) &
function_pid=$!

check flow make ci-flow

wait $function_pid
if [ "$(cat "$out/function.status")" = 0 ] && grep -q "^SIGNOFF PARTIAL" "$out/function.log"; then
    echo "[ci] function: pass"
    passed=$((passed + 1))
else
    tail -n 25 "$out/function.log"
    echo "[ci] function: FAIL (log in $out/function.log)"
    failed=$((failed + 1))
fi

# Constraints and taps on the globally placed database
placed=build/flow/global_place.odb
check early signoff run "$config" --early "$placed" -j 6 --out "$out/early"

# Floorplan and scan targets, and the same check on a planted fault
check floorplan make check-floorplan PLACED_DB="$placed"
check floorplan-fault make check-floorplan-fault PLACED_DB="$placed"

# The ECO's trace domain rule on planted chains of added cells, and the
# flow's own rule on the same, which must fail
check domain-chain make check-domain-chain
check domain-chain-fault make check-domain-chain-fault

# The ECO's configuration on the patched copy of the RTL and testbench
check eco-source make eco-src
check eco-function signoff run signoff/next_fetch_predictor_eco.toml --only lock,design,bench -j 6 --out "$out/eco"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
