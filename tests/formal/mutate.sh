#!/usr/bin/env bash
# Mutant and fault copies of the RTL for the formal runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: mutate.sh OUTPUT_DIR}
mkdir -p "$out"

# Copy from the RTL of the source root, the repository or a patched copy
source_root=$(cd "$root" && cd "${FORMAL_SOURCE:-.}" && pwd)
echo "mutate: RTL from $source_root/rtl"

# Apply one sed edit to a copy and insist that it changed the file
mutate() {
    local source=$1 target=$2 edit=$3
    sed "$edit" "$source_root/rtl/$source" > "$out/$target.new"
    if cmp -s "$source_root/rtl/$source" "$out/$target.new"; then
        echo "mutate: edit for $target matched nothing in rtl/$source" >&2
        rm -f "$out/$target.new"
        exit 1
    fi
    mv "$out/$target.new" "$out/$target"
    echo "mutate: $target from rtl/$source"
}

# Move the load of start_tag_q into an always block of its own with the given condition
start_tag_load() {
    printf '%s' "/^ *start_tag_q <= trace_start_tag;\$/d; /^endmodule/i\\
    always @(posedge clock) if ($1) start_tag_q <= trace_start_tag;
"
}

# Survivor 9: bit 41 of the sweep data constant inverted; fault: bit 0 (valid) inverted
mutate bank_arbiter.v bank_arbiter_s9.v "s/sweeping ? 128'b0 : write_data/sweeping ? (128'b1 << 41) : write_data/"
mutate bank_arbiter.v bank_arbiter_s9_fault.v "s/sweeping ? 128'b0 : write_data/sweeping ? 128'b1 : write_data/"

# Survivor 93: bank 2 takes every loop lookup of way 1; fault: none of them
mutate bank_arbiter.v bank_arbiter_s93.v \
    "s/(loop_index\[0\] == PARITY)/((BANK == 3'd2) | (loop_index[0] == PARITY))/"
mutate bank_arbiter.v bank_arbiter_s93_fault.v \
    "s/(loop_index\[0\] == PARITY)/((BANK != 3'd2) \\& (loop_index[0] == PARITY))/"

# Survivor 22: way_valid_q[1] stuck at 1 in row_match; fault: stuck at 0
mutate fill_engine.v fill_engine_s22.v \
    's/assign row_match\[w\] = way_valid_q\[w\] & row\[0\]/assign row_match[w] = ((w == 1) ? 1'"'"'b1 : way_valid_q[w]) \& row[0]/'
mutate fill_engine.v fill_engine_s22_fault.v \
    's/assign row_match\[w\] = way_valid_q\[w\] & row\[0\]/assign row_match[w] = ((w == 1) ? 1'"'"'b0 : way_valid_q[w]) \& row[0]/'

# Survivor 22, queue part: fault: traces queued whatever their history snapshot holds
mutate trace_builder.v trace_builder_s22_loose.v "s/trace_valid <= emit & snapshot_valid;/trace_valid <= emit;/"

# Survivor 99: start_tag_q loaded in every cycle; fault: never loaded
mutate fill_engine.v fill_engine_s99.v "$(start_tag_load "1'b1")"
mutate fill_engine.v fill_engine_s99_fault.v "$(start_tag_load "1'b0")"
