#!/usr/bin/env bash
# Sign-off run: release 1.2's flow and the AHB reset ECO on its routed database, the command on both, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

base_config=signoff/next_fetch_predictor.toml
eco_config=signoff/next_fetch_predictor_eco.toml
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

# Start the sign-off command in the background; with RECORD=1 it renews runs/signoff.csv
record=()
if [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
fi
start_command() {
    local name=$1 config=$2
    echo "[signoff] $name: running in the background"
    signoff run "$config" -j "$threads" --out "build/signoff/$name" "${record[@]}" > "$out/$name.log" 2>&1
}

# Build release 1.2 to its hand-off views, and stop if the flow did not reach them
check flow make finish views
if [ ! -f build/views/next_fetch_predictor.v ]; then
    echo "[signoff] the flow did not reach the hand-off views"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi
check bumps make check-bumps
check gating make gating

# Make the ECO on release 1.2's routed database beside the base's checks
echo "[signoff] eco-flow: running in the background"
make eco-src eco-synth eco eco-finish eco-views eco-gating > "$out/eco-flow.log" 2>&1 &
eco_flow_pid=$!

start_command command "$base_config" &
command_pid=$!

# Run the project's own checks on release 1.2, each beside its planted fault
for name in floorplan outline slvt insertion gates model control-x power-cycle scan-shift; do
    check "$name" make "check-$name"
    check "$name-fault" make "check-$name-fault"
done
check formal make -j2 formal-mutants

# Sign off the ECO once it is built
wait "$eco_flow_pid"
count eco-flow $?
eco_db=build/eco/flow/final.odb
eco_netlist=build/eco/views/next_fetch_predictor.v
if [ ! -f "$eco_netlist" ]; then
    wait "$command_pid"
    count command $?
    echo "[signoff] the ECO did not reach its hand-off views"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi
start_command eco-command "$eco_config" &
eco_command_pid=$!

# Run the project's own checks on the ECO's netlist and database
eco_layout=(LAYOUT_DB="$eco_db" LAYOUT_DIR=build/own-eco/layout SDC_FILE=build/eco/src/constraints/next_fetch_predictor.sdc)
eco_sim=(SIM_SOURCE=build/eco/src SIM_BUILD=build/own-eco/sim NETLIST="$eco_netlist" SCAN_NETLIST="$eco_netlist"
    SCAN_REPORT=build/eco/flow/reports/scan_chains.txt)
check eco-floorplan make check-floorplan PLACED_DB="$eco_db" FLOORPLAN_CHAINS=1
check eco-floorplan-fault make check-floorplan-fault PLACED_DB="$eco_db"
check eco-chains-fault make check-floorplan-chains-fault PLACED_DB="$eco_db"
for name in outline slvt insertion gates; do
    check "eco-$name" make "check-$name" "${eco_layout[@]}"
    check "eco-$name-fault" make "check-$name-fault" "${eco_layout[@]}"
done
eco_model=(FLOW_DIR=build/eco/flow VIEWS_DIR=build/eco/views SDC_FILE=build/eco/src/constraints/next_fetch_predictor.sdc
    MODEL_CHECK_DIR=build/own-eco/model)
check eco-model make check-model "${eco_model[@]}"
check eco-model-fault make check-model-fault "${eco_model[@]}"
for name in control-x power-cycle scan-shift cell-models; do
    check "eco-$name" make "check-$name" "${eco_sim[@]}"
    check "eco-$name-fault" make "check-$name-fault" "${eco_sim[@]}"
done
check eco-domain-chain make check-domain-chain
check eco-domain-chain-fault make check-domain-chain-fault
check eco-domain-crossings make check-domain-crossings
check eco-domain-crossings-fault make check-domain-crossings-fault
check eco-upf make check-upf
check eco-upf-fault make check-upf-fault
check eco-reset-paths make check-reset-paths
check eco-reset-paths-fault make check-reset-paths-fault
check eco-request-clear make check-request-clear
check eco-request-clear-fault make check-request-clear-fault
check eco-formal make -j2 formal-mutants FORMAL_SOURCE=build/eco/src FORMAL_DIR=build/own-eco/formal

# Collect both commands' verdicts
wait "$command_pid"
count command $?
grep "^SIGNOFF" "$out/command.log"
wait "$eco_command_pid"
count eco-command $?
grep "^SIGNOFF" "$out/eco-command.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
