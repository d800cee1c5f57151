#!/usr/bin/env bash
# Sequential equivalence proofs of the surviving mutants
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:?usage: prove.sh PROOF_NAME BUILD_DIR}
build=$(cd "${2:?usage: prove.sh PROOF_NAME BUILD_DIR}" && pwd)
limit=${PROOF_SECONDS:-1800}
yosys=${YOSYS:-yosys}
abc=${YOSYS_ABC:-yosys-abc}

# Read rtl/ and tb/ from the source root, the repository or a patched copy
source_root=$(cd "$root" && cd "${FORMAL_SOURCE:-.}" && pwd)
rtl=$source_root/rtl
macros=$source_root/tb/macros
[ -f "$rtl/bank_arbiter.v" ] || { echo "[$name] FAIL: no trace domain RTL in $rtl"; exit 1; }
echo "[$name] RTL from $rtl"
mutants=$build/rtl
work=$build/$name
rm -rf "$work"
mkdir -p "$work"

cell=$root/tests/formal/clock_gate_cell.v
fill_files="$rtl/clock_gate.v $rtl/index_hash.v $rtl/trace_builder.v $rtl/fill_queue.v $rtl/fill_unit.v"
domain_files="$rtl/clock_gate.v $rtl/index_hash.v $rtl/trace_select.v $rtl/trace_builder.v"
domain_files+=" $rtl/fill_queue.v $rtl/fill_engine.v $rtl/fill_unit.v $rtl/trace_domain.v $rtl/trace_bank.v"

# Move each flop behind a clock gate to the gate's clock, with the gate's
# enable as its own
# Every gate takes the one root clock. The cell's latch is open while CLK is
# low and holds ENA or SE through the high phase, so GCLK rises exactly at a
# root edge before which ENA or SE was 1, and a gated flop then takes D as an
# enable flop on the root clock does. The gate_model proof checks this on
# the cell model. The pass finds the gates by their latches; none may be
# left, or a gated flop would be clocked in every cycle.
ungate() {
    cat <<YS
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
YS
}

# Tie the fill unit's gate pins as the wrappers in sweep_bit.sv do
# The chip clocks the domain by the core clock gated with this same enable
# and scan enable, so while scan enable is 0 a cycle with the enable off
# clocks no flop of the domain at all and only repeats a state. The core
# clock is therefore the domain clock and the enable is on, which leaves
# each gate on its own load condition. Scan enable opens every gate only for
# the shift, which the inserted scan flops do instead of the RTL, so it is 0.
fill_pins() {
    cat <<YS
cd fill_unit
delete -port w:core_clock w:clock_enable w:scan_enable
connect -set core_clock clock
connect -set clock_enable 1'b1
connect -set scan_enable 1'b0
cd
YS
}

# Read one side of a fill unit miter, flattened, memories as flip-flops from zero
fill_side() {
    cat <<YS
read_verilog -icells $cell
read_verilog $fill_files $1
hierarchy -check -top fill_unit
proc
$(fill_pins)
flatten
memory -nomap
$(ungate)
memory_map
setundef -zero -init
opt_clean
rename fill_unit $2
design -stash $2
YS
}

# Read one side of the domain pair with the banks and the sweep cut out, their pins made ports
# The sweep's 256-row count sends the property search through hundreds of
# frames, so its outputs become shared free inputs instead.
domain_side() {
    cat <<YS
read_verilog -icells $cell
read_verilog $domain_files $1
read_verilog -lib $macros/fakeram_256x128.v $rtl/trace_sweep.v
hierarchy -check -top trace_domain
proc
flatten
delete t:fakeram_256x128
expose -evert t:trace_sweep
expose w:bank_enable w:bank_write w:bank_row w:bank_write_data
expose -input w:bank_read_data
memory -nomap
$(ungate)
memory_map
setundef -zero -init
opt_clean
rename trace_domain $2
design -stash $2
YS
}

# Read one fill engine, flattened, as a stashed module of the given name
engine_side() {
    cat <<YS
read_verilog -icells $cell
read_verilog $rtl/clock_gate.v $1
hierarchy -check -top fill_engine
proc
flatten
memory -nomap
$(ungate)
memory_map
setundef -zero -init
opt_clean
rename fill_engine $2
design -stash $2
YS
}

# Read the fill unit with the engine cut out, its pins made ports
queue_side() {
    cat <<YS
read_verilog -icells $cell
read_verilog $rtl/clock_gate.v $rtl/index_hash.v $1 $rtl/fill_queue.v $rtl/fill_unit.v
read_verilog -lib $rtl/fill_engine.v
hierarchy -check -top fill_unit
proc
flatten
expose -evert t:fill_engine
memory -nomap
$(ungate)
memory_map
setundef -zero -init
opt_clean
rename fill_unit $2
design -stash $2
YS
}

# Read one side of the lookup pair with the banks, the sweep and the fill
# unit cut out, their pins made ports
lookup_side() {
    cat <<YS
read_verilog -icells $cell
read_verilog $rtl/clock_gate.v $rtl/trace_select.v $rtl/trace_domain.v $rtl/trace_bank.v $1
read_verilog -lib $macros/fakeram_256x128.v $rtl/trace_sweep.v $rtl/fill_unit.v
hierarchy -check -top trace_domain
proc
flatten
delete t:fakeram_256x128
expose -evert t:trace_sweep
expose -evert t:fill_unit
expose w:bank_enable w:bank_write w:bank_row w:bank_write_data
expose -input w:bank_read_data
memory -nomap
$(ungate)
memory_map
setundef -zero -init
opt_clean
rename trace_domain $2
design -stash $2
YS
}

# Build the model of each proof; expect is proved or failed
case $name in
    lookup_s93|lookup_s93_fault)
        # Survivor 93: the extra loop read of bank 2 reaches no output of the
        # domain but the fill unit's read data, and that only where the fill
        # unit did not just read bank 2. The fault drops the loop read of
        # bank 2 where its parity selects it, which the trace select sees.
        case $name in *_fault) expect=failed ;; *) expect=proved ;; esac
        {
            lookup_side "$rtl/bank_arbiter.v" domain_original
            lookup_side "$mutants/bank_arbiter_${name#lookup_}.v" domain_mutant
            echo "design -copy-from domain_original -as domain_original domain_original"
            echo "design -copy-from domain_mutant -as domain_mutant domain_mutant"
            echo "read_verilog -formal -sv $root/tests/formal/bank_read.sv"
            echo "hierarchy -check -top lookup_pair"
            echo "proc"
            echo "flatten"
            # The wrapper's read registers start at zero on both sides, as
            # every other flop does
            echo "setundef -zero -init"
            echo "chformal -lower"
            echo "miter -assert lookup_pair miter"
            echo "chformal -remove miter"
            echo "hierarchy -top miter"
        } > "$work/model.ys"
        ;;
    engine_s93|engine_s93_loose|sweep_idle)
        case $name in *_loose) expect=failed loose=1 ;; *) expect=proved loose=0 ;; esac
        case $name in
            sweep_*) top=sweep_idle_check files="$rtl/clock_gate.v $rtl/trace_sweep.v" param= ;;
            *) top=engine_bank_pair files="$rtl/clock_gate.v $rtl/fill_engine.v" param="-chparam LOOSE $loose" ;;
        esac
        {
            echo "read_verilog -icells $cell"
            echo "read_verilog -formal -sv $root/tests/formal/bank_read.sv"
            echo "read_verilog $files"
            echo "hierarchy -check -top $top $param"
            echo "proc"
            echo "flatten"
            echo "memory -nomap"
            ungate
            echo "memory_map"
            echo "setundef -zero -init"
            echo "chformal -lower"
            echo "miter -assert $top miter"
            echo "chformal -remove miter"
            echo "hierarchy -top miter"
        } > "$work/model.ys"
        ;;
    queue_s22|queue_s22_loose)
        # Survivor 22, part 1: the queue offers only traces with every way
        # valid. The loose run queues traces whatever their snapshot holds.
        case $name in *_loose) expect=failed builder=$mutants/trace_builder_s22_loose.v ;;
            *) expect=proved builder=$rtl/trace_builder.v ;; esac
        {
            queue_side "$builder" queue_front
            echo "design -copy-from queue_front -as queue_front queue_front"
            echo "read_verilog -formal -sv $root/tests/formal/way_valid.sv"
            echo "hierarchy -check -top queue_way_check"
            echo "proc"
            echo "flatten"
            echo "chformal -lower"
            echo "miter -assert queue_way_check miter"
            echo "chformal -remove miter"
            echo "hierarchy -top miter"
        } > "$work/model.ys"
        ;;
    engine_s22|engine_s22_fault)
        # Survivor 22, part 2: the original and mutant engines agree on
        # every trace with all ways valid, which part 1 shows are the only
        # traces the queue offers. Both fill units share everything but the
        # engine, so by induction over the cycles their queues see the same
        # pops and offer the engines the same traces, and the units agree.
        case $name in *_fault) expect=failed ;; *) expect=proved ;; esac
        {
            engine_side "$rtl/fill_engine.v" engine_original
            engine_side "$mutants/fill_engine_${name#engine_}.v" engine_mutant
            echo "design -copy-from engine_original -as engine_original engine_original"
            echo "design -copy-from engine_mutant -as engine_mutant engine_mutant"
            echo "read_verilog -formal -sv $root/tests/formal/way_valid.sv"
            echo "hierarchy -check -top engine_way_pair"
            echo "proc"
            echo "flatten"
            echo "chformal -lower"
            echo "miter -assert engine_way_pair miter"
            echo "chformal -remove miter"
            echo "hierarchy -top miter"
        } > "$work/model.ys"
        ;;
    fill_s22|fill_s22_fault|fill_s99|fill_s99_fault)
        case $name in *_fault) expect=failed ;; *) expect=proved ;; esac
        {
            fill_side "$rtl/fill_engine.v" original
            fill_side "$mutants/fill_engine_${name#fill_}.v" mutant
            echo "design -copy-from original -as original original"
            echo "design -copy-from mutant -as mutant mutant"
            echo "miter -equiv -flatten original mutant miter"
            echo "hierarchy -top miter"
        } > "$work/model.ys"
        ;;
    domain_s9|domain_s9_fault|domain_s9_loose)
        case $name in domain_s9) expect=proved ;; *) expect=failed ;; esac
        arbiter=$mutants/bank_arbiter_s9.v
        loose=0
        [ "$name" = domain_s9_fault ] && arbiter=$mutants/bank_arbiter_s9_fault.v
        [ "$name" = domain_s9_loose ] && loose=1
        {
            domain_side "$rtl/bank_arbiter.v" domain_original
            domain_side "$arbiter" domain_mutant
            echo "design -copy-from domain_original -as domain_original domain_original"
            echo "design -copy-from domain_mutant -as domain_mutant domain_mutant"
            echo "read_verilog -formal -sv $root/tests/formal/sweep_bit.sv"
            echo "hierarchy -check -top domain_pair -chparam LOOSE $loose"
            echo "proc"
            echo "flatten"
            echo "chformal -lower"
            echo "miter -assert domain_pair miter"
            echo "chformal -remove miter"
            echo "hierarchy -top miter"
        } > "$work/model.ys"
        ;;
    bank_pair|bank_pair_loose)
        case $name in bank_pair) expect=proved loose=0 ;; *) expect=failed loose=1 ;; esac
        {
            echo "read_verilog -formal -sv $root/tests/formal/sweep_bit.sv"
            echo "read_verilog $rtl/trace_bank.v $macros/fakeram_256x128.v"
            echo "hierarchy -check -top bank_pair -chparam LOOSE $loose"
            echo "proc"
            echo "flatten"
            echo "memory -nomap"
            echo "memory_map"
            echo "setundef -zero -init"
            echo "chformal -lower"
            echo "miter -assert bank_pair miter"
            echo "chformal -remove miter"
            echo "hierarchy -top miter"
        } > "$work/model.ys"
        ;;
    arbiter_s9|arbiter_s9_fault)
        case $name in arbiter_s9) expect=proved arbiter=$mutants/bank_arbiter_s9.v ;;
            *) expect=failed arbiter=$mutants/bank_arbiter_s9_fault.v ;; esac
        {
            for side in original:$rtl/bank_arbiter.v mutant:$arbiter; do
                echo "read_verilog ${side#*:}"
                echo "rename bank_arbiter arbiter_${side%%:*}"
                echo "design -stash arbiter_${side%%:*}"
            done
            echo "design -copy-from arbiter_original -as arbiter_original arbiter_original"
            echo "design -copy-from arbiter_mutant -as arbiter_mutant arbiter_mutant"
            echo "read_verilog -formal -sv $root/tests/formal/sweep_bit.sv"
            echo "hierarchy -check -top arbiter_pair"
            echo "proc"
            echo "flatten"
            echo "chformal -lower"
            echo "miter -assert arbiter_pair miter"
            echo "chformal -remove miter"
            echo "hierarchy -top miter"
        } > "$work/model.ys"
        ;;
    select_s9|select_s9_loose|fill_s9|fill_s9_loose|engine_s9|engine_s9_loose)
        case $name in *_loose) expect=failed loose=1 ;; *) expect=proved loose=0 ;; esac
        case $name in
            select_*) top=select_pair files="$rtl/trace_select.v" ;;
            engine_*) top=engine_pair files="$rtl/clock_gate.v $rtl/fill_engine.v" ;;
            *) top=fill_pair files="$fill_files $rtl/fill_engine.v" ;;
        esac
        {
            echo "read_verilog -icells $cell"
            echo "read_verilog -formal -sv $root/tests/formal/sweep_bit.sv"
            echo "read_verilog $files"
            echo "hierarchy -check -top $top -chparam LOOSE $loose"
            echo "proc"
            echo "flatten"
            echo "memory -nomap"
            ungate
            echo "memory_map"
            echo "setundef -zero -init"
            echo "chformal -lower"
            echo "miter -assert $top miter"
            echo "chformal -remove miter"
            echo "hierarchy -top miter"
        } > "$work/model.ys"
        ;;
    gate_model|gate_model_fault)
        # The gated register as the other proofs model it, an enable flop on
        # the root clock, against the cell's latch and gate themselves, both
        # taken through clk2fflogic, where the clock is an input that moves in
        # any step and the inputs change while it is high as well as low.
        # The fault opens the latch while CLK is high instead, which passes a
        # change of ENA in the high phase as an extra edge.
        case $name in *_fault) expect=failed ;; *) expect=proved ;; esac
        latch_cell=$cell
        if [ "$name" = gate_model_fault ]; then
            latch_cell=$work/clock_gate_cell_open_high.v
            sed 's/EN_POLARITY(1.b0)/EN_POLARITY(1'"'"'b1)/' "$cell" > "$latch_cell"
            if cmp -s "$cell" "$latch_cell"; then
                echo "[$name] FAIL: the edit of the latch matched nothing in $cell"
                exit 1
            fi
        fi
        {
            for side in enable:$cell latch:$latch_cell; do
                echo "read_verilog -icells ${side#*:}"
                echo "read_verilog $rtl/clock_gate.v $root/tests/formal/gate_flop.v"
                echo "hierarchy -check -top gate_flop"
                echo "proc"
                echo "flatten"
                if [ "${side%%:*}" = enable ]; then
                    ungate
                fi
                echo "clk2fflogic -nopeepopt"
                echo "setundef -zero -init"
                echo "rename gate_flop gate_${side%%:*}"
                echo "design -stash gate_${side%%:*}"
            done
            echo "design -copy-from gate_enable -as gate_enable gate_enable"
            echo "design -copy-from gate_latch -as gate_latch gate_latch"
            echo "miter -equiv -flatten gate_enable gate_latch miter"
            echo "hierarchy -top miter"
        } > "$work/model.ys"
        ;;
    *)
        echo "prove: unknown proof $name" >&2
        exit 2
        ;;
esac

# Lower to an AIG with every flip-flop starting at zero
# Techmap leaves x constants where a result bit is a don't-care, so they are
# tied to zero after it, in both designs alike.
cat >> "$work/model.ys" <<YS
opt -full
opt_clean -purge
techmap
opt -fast
setundef -zero
async2sync
formalff -clk2ff
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit $work/model.aig
YS

echo "[$name] building the model, log in $work/model.log"
start=$(date +%s)
if ! "$yosys" -q -l "$work/model.log" "$work/model.ys" > /dev/null 2>&1; then
    tail -n 20 "$work/model.log"
    echo "[$name] FAIL: the model did not build"
    exit 1
fi

# Merge equal signals, then run property-directed reachability
echo "[$name] running pdr (limit $limit s), log in $work/abc.log"
"$abc" -c "read_aiger $work/model.aig; fold; strash; print_stats; &get; &scl; &lcorr; &scorr; &put; dc2; print_stats; pdr -T $limit; write_cex -a $work/cex.aiw" \
    > "$work/abc.log" 2>&1 || true
# The merging can leave the property as a constant, on which pdr reports
# undecided; prove that network again by pdr alone
if ! grep -qE "Property proved|was asserted in frame" "$work/abc.log" \
    && [ "$(grep -c "i/o =" "$work/abc.log")" -ge 2 ] \
    && grep "i/o =" "$work/abc.log" | sed -n 2p | grep -q "and = *0 "; then
    echo "[$name] the merged network is empty; running pdr on the unmerged one"
    "$abc" -c "read_aiger $work/model.aig; fold; strash; pdr -T $limit; write_cex -a $work/cex.aiw" \
        >> "$work/abc.log" 2>&1 || true
fi
seconds=$(( $(date +%s) - start ))

# Refuse a model whose property is a constant
if grep -m1 "i/o =" "$work/abc.log" | grep -q "and = *0 "; then
    outcome=constant
elif grep -q "Property proved" "$work/abc.log"; then
    outcome=proved
elif grep -q "was asserted in frame" "$work/abc.log"; then
    outcome=failed
else
    outcome=undecided
fi
grep -E "Property proved|was asserted in frame|Reached|Timeout|timeout" "$work/abc.log" | head -n 3 | sed "s/^/[$name] abc: /"

echo "$name $outcome $seconds" > "$work/result"
if [ "$outcome" = "$expect" ]; then
    echo "[$name] PASS: $outcome as expected in $seconds s"
else
    echo "[$name] FAIL: $outcome, expected $expect, after $seconds s"
    exit 1
fi
