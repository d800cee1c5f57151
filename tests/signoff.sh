#!/usr/bin/env bash
# Sign-off run: every stage to the hand-off views, the command in every mode, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/next_fetch_predictor.toml
out=build/signoff-run
mkdir -p "$out"
passed=0
failed=0
threads=${THREADS:-8}

# Count one check's outcome from its exit status
count() {
    local name=$1
    if [ "$2" -eq 0 ]; then
        echo "[signoff] $name: pass"
        passed=$((passed + 1))
    else
        tail -n 25 "$out/$name.log"
        echo "[signoff] $name: FAIL (log in $out/$name.log)"
        failed=$((failed + 1))
    fi
}

# Run one check into its own log
check() {
    local name=$1
    shift
    echo "[signoff] $name: running"
    "$@" > "$out/$name.log" 2>&1
    count "$name" $?
}

# Build every stage, then stop if the flow did not reach the views
check flow make finish views
if [ ! -f build/views/next_fetch_predictor.v ]; then
    echo "[signoff] the flow did not reach the hand-off views"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi
check bumps make check-bumps
check gating make gating

# Run the command whole in the background, beside the own checks, which
# take one or two threads each; with RECORD=1 it renews runs/signoff.csv
record=()
if [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
fi
echo "[signoff] command: running in the background"
signoff run "$config" -j "$threads" --out build/signoff/full "${record[@]}" > "$out/command.log" 2>&1 &
command_pid=$!

# Run the project's own checks, each beside its planted fault
for name in floorplan outline slvt insertion gates model control-x power-cycle scan-shift; do
    check "$name" make "check-$name"
    check "$name-fault" make "check-$name-fault"
done

# Prove the surviving mutants equal to the original, beside their faults
check formal make -j2 formal-mutants

# Collect the command's verdict
wait "$command_pid"
count command $?
grep "^SIGNOFF" "$out/command.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
