# Shaunavon next-fetch predictor

`next_fetch_predictor` is the trace-based next-fetch predictor of one core of
a 64-core server chip. Every two core cycles it tells the fetch unit where to
go next, with one trace of up to three branches and two taken ones. It is a
flat ASAP7 block at 900 MHz with ten SRAM macros: a 2,048-entry, four-way
trace table in eight 256x128 banks, on a supply (`VDD_TRACE`) that the
package regulator removes in the core's efficiency state, and a 512-entry
fallback table in two 256x64 banks that keeps predicting while it is off.

![Routed and filled database of run 14, release 1.0, supply meshes hidden](runs/final.png)

The specification (`doc/specification.rst`), the interface guide
(`doc/interface.rst`) and the unit interfaces (`doc/units.rst`) describe the
design. The design review table is in `doc/design_review.rst`.

## RTL freeze

The RTL is frozen at commit `d8cfe37`, and the outline with it: a core of
258.768 x 129.6 um in a die of 263.088 x 133.92 um (1.964:1, 35,233 um2),
set as fixed numbers in `flow/settings.mk`. The floorplan reports the
utilization that results. The outline was first sized from the
synthesized area at 54% utilization (259.2 um wide), and when synthesis
stopped copying the queues' read pointers (commit `317aef6`, for the rtl
check) the netlist lost 781 cells and the core became 258.77 um wide.
That outline is the one now fixed.
A later RTL change must name the report, review finding or failing test
that calls for it in its commit message.

## Release status

Release 1.0 is commit `e4bf3a8`, signed off by run 14
(`runs/14_release_run.rst`): one `RECORD=1 THREADS=12 make signoff` in a
fresh clone of that commit with an empty build folder. Every stage ran
from the RTL to the GDS and the hand-off views, the router left no marker,
and the whole `signoff` run ended in **SIGNOFF PASS** (28 checks pass, six
have nothing to judge). Every own check passed and caught its planted
fault, and every mutant proof held. No row is pending (`signoff/pending`
is removed). A second clean run of the release on another machine (run 15,
commit `8a46ae1`, whose flow inputs equal those of `e4bf3a8`) also gave
**SIGNOFF PASS**. The detailed router's result, and with it the final setup
slack, is not repeated exactly between machines at a fixed thread count
(+11.5 ps at SS in run 15 against +13.6 ps in run 14, about 2 ps here), so
a release's figures are those of its own run. Every figure below comes from
run 14.

Closed since the last attempt (run 13): the port skew of the late-clocked
FTQ head registers (46.3 ps against 55.55 ps, from 55.57 ps), the timing
models' output arcs (within 2.4 ps of the block, from 34 ps pessimistic at
SS), and the router's last marker (none left at its 13th iteration, so the
repair rounds that run 13's record added did not run).

### Open items

- Register-level clock gating is only the trace domain's gate. The FTQ and
  the other register groups that load on an enable are not gated, and the
  power at the peak workload (80.3 mW) includes their clocks.
- The proof of the sweep mutant over the whole trace domain is undecided
  after 9,000 s (run 12); its four-part proof holds, and the composition of
  the parts is argued, not proved.
- The timing models carry one clock-to-output arc per output, from its
  longest path, so output hold must be timed at the top on the block's
  netlist and SPEF, not on the models (`doc/integration.rst`).
- Timing, power and drop figures of the SRAMs rest on abstract macros and
  are estimates.

## Targets and results

Figures that rest on the SRAM models (timing, power and drop) are
estimates, because the fakeram macros have typical-only timing views and no
power model.

| Target | Limit | Measured in run 14 | Source |
|---|---|---|---|
| Throughput | at most 2.0 cycles per trace | 2.0 | bench `test=workload` under `signoff` |
| Redirect to prediction | at most 6 cycles | 4 | bench `test=redirect,paths` |
| Trace predictions after power-good | at most 300 cycles | 278 in RTL and in the four-state netlist run | bench `test=power_cycle`, `make check-power-cycle` |
| Size | about 50,000 instances (estimate) | 40,376 cells at synthesis, 46,129 placed cells in the final database (fill, decap and taps aside), with `FTQ_DEPTH` 18, the top of the accepted 12 to 18 | `signoff`, `make check-slvt` |
| Setup slack at 900 MHz, SS, 5% OCV, 33 ps | 0 | +13.6 ps in func_on and func_iso; shift met | `signoff` |
| Hold slack, FF | 0 | +8.2 ps | `signoff` |
| Port skew at port registers | 5% of the period (55.55 ps) | 46.3 ps at SS, 34.6 ps at TT, 28.4 ps at FF | `signoff` |
| Outline | about 2:1 at 54% | 258.768 x 129.6 um core, 1.997:1 (die 1.9645:1, 35,233 um2); 53.9% with the synthesized cells, 56.4% in the final database with repair buffers and taps | `make check-floorplan`, `make check-outline`, `signoff` goals |
| SLVT share | at most 32% of cells | 1.0% of functional cells (474 of 46,129: clock buffers and 2 swapped cells) | `make check-slvt` |
| Core clock insertion delay | at most 350 ps | 305.4 ps to the worst of 5,831 sinks of `core_clk`, SRAM clock pins included, extracted wires (late arrival 327.2 ps) | `make check-insertion` |
| Static IR drop at peak | at most 2.4% per rail | VSS 1.94%, VDD 1.01%, VDD_TRACE 0.89%; an estimate, the SRAMs have no power model | `signoff` |
| Testbench mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the survivors proved equal to the original RTL by `make formal-mutants`, the sweep mutant in four parts whose composition is argued, not proved | `signoff`, `make formal-mutants` |
| Line and branch coverage | 90% | 98.4% of lines, 98.8% of branches | `signoff` |
| Timing model against the block | within 3 ps a port | inputs equal, outputs within 2.4 ps at SS and FF | `make check-model` |

Power at the peak workload is 80.3 mW (62.6 mW of it in the SRAMs, an
estimate). The router left 0 markers after its 13th iteration; global
routing had no overflow, and the DRC deck left no marker of a rule that
stock blocks keep. At 1.25 times the peak the VSS drop is 2.43% of the
supply, which leaves 0.57% of the 3% limit for the package and the chip
grid (`doc/integration.rst`).

## Building and testing

Required tools, all on the project's machine image: `signoff` (the sign-off
command, version 1.6d; only its SIGNOFF PASS counts as signed off), Yosys
0.69 with read_slang, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog
13, KLayout, GNU make, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which runs the lock, design, testbench, mutant and coverage checks of
`signoff`, the flow through global placement with its constraint, macro
and supply checks, `signoff run --early` on the globally placed database,
and the floorplan and scan check on the same database (and that check once
on a planted fault).
`.ci/run` calls it. In a fresh clone of commit `e4bf3a8` with an empty
HOME and `THREADS=3`, beside the placement and clock tree stages of run 14,
it passed in 16 min 52 s (run 14 record).

| Command | What it builds |
|---|---|
| `make synth` | synthesized netlist, `build/flow/synth.v` |
| `make floorplan`, `make pdn` | floorplan and power grid databases |
| `make place` | placed database with timing repair, reports and picture |
| `make scan`, `make cts`, `make route` | stitched, clock tree and routed databases |
| `make route-repair` | routed database from a `route_failed.odb` that an earlier routing stage left: the cells at its markers moved apart and their nets routed again |
| `make eco` | routed database with the cells of failing setup paths swapped to a faster threshold voltage, SLVT included, in up to three rounds (a round after one that swapped no cell is skipped) |
| `make finish`, `make views` | filled database, GDS and picture; in `build/views` the GDS, LEF, netlist, UPF, SPEF per corner, one resolved SDC per mode and a Liberty timing model per mode and corner |
| `make gating` | clock-gating setup and hold at every gate's enable, each mode at both corners, one session a mode and corner (`gating_slow.txt`, `gating_fast.txt`) |
| `make power-groups` | power of a final database by part (clock tree, registers, other logic, SRAMs) and by register group, from a sign-off run's activity, and the gated share of flops |
| `make bench` | the testbench runs under `signoff` |
| `make signoff` | every stage to the views, then the whole `signoff` run beside the project's own checks and the mutant proofs |

Each stage saves its database under `build/flow/` and reruns only when the
content of its inputs changes. Results and records of runs are in `runs/`.

The project's own checks cover what `signoff` does not measure, and each
has a `-fault` twin that must fail on a planted fault: `check-floorplan`
(utilization, keep-outs, pin sides, macro orientation, scan chains, routing
layers), `check-outline`, `check-slvt`, `check-insertion` (every sink of
`core_clk` at the slow corner, SRAM clock pins included),
`check-control-x` (four-state RTL, no unknown control output after
reset), `check-power-cycle` (the bench's power cycle on the final netlist
in Icarus, with the trace domain unknown while off) and `check-scan-shift`
(every chain, trace domain on and off), `check-gates` (every register
clock pin reaches its port through at most one clock gate, and every gate's
SE comes from `scan_enable`), and `check-model` (the `func_on`
timing model against the routed block, port by port at both corners; its
fault times the fast model at the slow corner). `make formal-mutants` proves
each mutant that the bench cannot kill equal to the original RTL, with ABC's
`pdr` on a Yosys miter, and runs each proof's fault copies, which must give a
counterexample (run 14 record: six proofs held, six faults caught, 11 min
11 s at `-j2`). `make formal-domain` tries the proof of the sweep mutant
over the whole trace domain, which `pdr` left undecided after 9,000 s, a
listed miss. `make signoff` runs all of them but `formal-domain`. `make check-bumps` holds the power
sources in `signoff/next_fetch_predictor.bumps.toml` to the bumps that the
power grid stage placed; `make bumps` writes that file.
