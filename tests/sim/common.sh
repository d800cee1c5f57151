# Shared steps of the simulation checks, sourced by each check's script

set -uo pipefail

kit_cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sim_build=${SIM_BUILD:-build/own/sim}

# Take rtl/, tb/ and tests/cases/ from the source root, the repository or a
# patched copy of it
source_root=${SIM_SOURCE:-.}
source_root=${source_root%/}

# Print the verdict and leave
pass() {
    echo "PASS $check: $*"
    exit 0
}

fail() {
    echo "FAIL $check: $*"
    exit 1
}

progress() {
    echo "[$check] $*"
}

need_file() {
    local file
    for file in "$@"; do
        [ -f "$file" ] || fail "missing $file"
    done
}

need_tool() {
    local tool
    for tool in "$@"; do
        command -v "$tool" > /dev/null || fail "missing tool $tool"
    done
}

# Compile with Icarus, keeping its log
# The kit's models draw one notice per copy for a timing path that Icarus
# skips; every other message is kept.
compile() {
    local log=$1
    shift
    progress "compiling, log in $log"
    if ! iverilog -g2012 "$@" > "$log" 2>&1; then
        grep -v "sorry: ifnone" "$log" | tail -n 20
        fail "Icarus compile failed (log in $log)"
    fi
    grep -v "sorry: ifnone" "$log" | head -n 20
}

# Run a compiled simulation under a time limit, keeping its log
simulate() {
    local limit=$1 log=$2
    shift 2
    local start
    start=$(date +%s)
    progress "simulating (limit $limit s), log in $log"
    timeout "$limit" vvp -n "$@" > "$log" 2>&1
    local status=$?
    seconds=$(( $(date +%s) - start ))
    [ "$status" -eq 124 ] && fail "simulation timed out after $limit s (log in $log)"
    [ "$status" -ne 0 ] && { tail -n 20 "$log"; fail "simulation exited with status $status (log in $log)"; }
    progress "simulation done in $seconds s"
}

# Read a figure printed by a simulation into a variable, or fail when it is missing
figure() {
    local found
    found=$(sed -n "s/^FIGURE $2 \([0-9][0-9]*\).*/\1/p" "$3" | tail -n 1)
    [ -n "$found" ] || fail "no FIGURE $2 in $3"
    printf -v "$1" '%s' "$found"
}
