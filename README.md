# Shaunavon next-fetch predictor

`next_fetch_predictor` is the trace-based next-fetch predictor of one core of
a 64-core server chip. Every two core cycles it tells the fetch unit where to
go next, with one trace of up to three branches and two taken ones. It is a
flat ASAP7 block at 900 MHz with ten SRAM macros: a 2,048-entry, four-way
trace table in eight 256x128 banks, on a supply (`VDD_TRACE`) that the
package regulator removes in the core's efficiency state, and a 512-entry
fallback table in two 256x64 banks that keeps predicting while it is off.

![Routed and filled database of run 13 after make route-repair, not a release, supply meshes hidden](runs/final.png)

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

Release 1.0 is not yet made. Its second attempt (run 13,
`runs/13_release_run_marker_at_supply_stack.rst`), one `make signoff` in a
fresh clone of commit `6f21fed`, stopped in the routing stage, as run 12
did: the router kept one marker where a pin's access met a supply via
stack north of trace bank 4, and rip-up and reroute of the named nets did
not clear it. The routing stage's repair rounds now move the cells at each
marker apart before the nets are routed again; on run 13's database that
left no marker in one round. The later stages and the whole `signoff` run
then ran on that repaired database (not a release, since the make did not
route it): SIGNOFF FAIL on one port skew, 55.57 ps against 55.55 ps at SS,
besides the record check that a run without `--record` fails; setup
+17.2 ps, hold +3.3 ps, every other check passed. The timing model check
failed there (outputs 34 ps pessimistic at SS). Both have fixes in the
flow that the next release run is to show (open items below). The last
signed-off database is run 11's, and the figures below are from it.

### Open items

- Release 1.0: one clean `make signoff` from a fresh clone, with the
  routing stage's new repair rounds, which have run on this block only
  through `make route-repair` on run 13's failed database.
- Port skew at SS: the latest of the FTQ head registers, which the tree
  clocks late on purpose, arrived 55.57 ps after the mean (limit
  55.55 ps) on run 13's repaired database. The clock tree stage now takes
  a late buffer off each leaf whose registers arrive more than 45 ps after
  the mean; on run 13's scan database that left 44.9 ps at the tree
  stage. The release run will show the routed figure.
- The timing model check: on run 13's repaired database every output's
  setup read 34 ps (SS) and 14 ps (FF) less slack on the `func_on` model
  than on the block, because the output load that the constraints set and
  the views stage then set to zero still stood in the model's
  clock-to-output arcs. The views stage now leaves the loads unread while
  it writes the models; on run 13's database the slow model's arcs then
  equal the block's. The release run will repeat the check. The models
  carry one clock-to-output arc per output, from its longest path, so
  output hold is not in them (`doc/integration.rst`).
- Register-level clock gating is only the trace domain's gate. The FTQ and
  the other register groups that load on an enable are not gated, and the
  power at the peak workload (80.4 mW in run 11) includes their clocks.
- The proof of the sweep mutant over the whole trace domain is undecided
  after 9,000 s; its four-part proof holds, and the composition of the
  parts is argued, not proved.
- The picture above is of run 13's routed database after
  `make route-repair`; the release run's picture replaces it.
- Timing, power and drop figures of the SRAMs rest on abstract macros and
  are estimates.

## Targets and results

Figures come from run 11 (`runs/11_clean_signoff_run.rst`): one
`make signoff` in a fresh clone of commit `b9253ef`, and the whole
`signoff` run on its database with the pending rows of run 09 removed
(commit `f9812a8`). Figures that rest on the SRAM models (timing, power
and drop) are estimates, because the fakeram macros have typical-only
timing views and no power model.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at most 2.0 cycles per trace | 2.0 | bench `test=workload` under `signoff` |
| Redirect to prediction | at most 6 cycles | 4 | bench `test=redirect,paths` |
| Trace predictions after power-good | at most 300 cycles | 278 in RTL and in the four-state netlist run | bench `test=power_cycle`, `make check-power-cycle` |
| Size | about 50,000 instances (estimate) | 40,376 cells at synthesis | run 11 |
| Setup slack at 900 MHz, SS, 5% OCV, 33 ps | 0 | +11.4 ps in func_on and func_iso; shift met | run 11, `signoff` |
| Hold slack, FF | 0 | +5.4 ps | run 11, `signoff` |
| Outline | about 2:1 at 54% | 258.77 x 129.6 um core, 1.997:1; 53.9% with the synthesized cells, 56.3% in the final database with repair buffers and taps | `make check-floorplan`, `make check-outline` (run 11) |
| SLVT share | at most 32% of cells | 1.1% of functional cells (499 of 46,152: clock buffers and 13 swapped cells) | `make check-slvt` (run 11) |
| Core clock insertion delay | at most 350 ps | 314.6 ps to the worst of 5,831 sinks of `core_clk`, SRAM clock pins included, extracted wires (late arrival 337.0 ps) | `make check-insertion` (run 11) |
| Static IR drop at peak | at most 2.4% per rail | VSS 1.95%, VDD 1.01%, VDD_TRACE 0.91%; an estimate, the SRAMs have no power model | `signoff` (run 11) |
| Testbench mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the three survivors proved equal to the original RTL by `make formal-mutants`, the sweep mutant in four parts whose composition is argued, not proved (run 12 record) | `signoff` (run 11) |
| Line and branch coverage | 90% | 98.4% of lines, 98.8% of branches | `signoff` (run 11) |

In run 11 the flow ran from RTL to a routed, filled database, its GDS and
the hand-off views, with no router marker left, no global-route overflow
and no DRC marker of a rule that stock blocks keep, and the whole `signoff`
run on it ended **SIGNOFF PASS** (29 checks pass, five have nothing to
judge). Power at the peak workload
is 80.4 mW. The project's own checks all pass on the database of run 11,
each also failing on its planted fault. The power-cycle check failed in
the make run itself, because it forced the wrong input of a clamp whose
inputs the resizer had swapped, and passed once it found the trace-domain
input by its driver (see the run 11 record).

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
`.ci/run` calls it. In a fresh clone of commit `05bb85e` with an empty
HOME and `THREADS=4`, alone on the machine, it passed in 17 min 29 s
(run 12 record).

| Command | What it builds |
|---|---|
| `make synth` | synthesized netlist, `build/flow/synth.v` |
| `make floorplan`, `make pdn` | floorplan and power grid databases |
| `make place` | placed database with timing repair, reports and picture |
| `make scan`, `make cts`, `make route` | stitched, clock tree and routed databases |
| `make route-repair` | routed database from a `route_failed.odb` that an earlier routing stage left: the cells at its markers moved apart and their nets routed again |
| `make eco` | routed database with the cells of failing setup paths swapped to a faster threshold voltage, SLVT included, in three rounds |
| `make finish`, `make views` | filled database, GDS and picture; in `build/views` the GDS, LEF, netlist, UPF, SPEF per corner, one resolved SDC per mode and a Liberty timing model per mode and corner |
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
(every chain, trace domain on and off), and `check-model` (the `func_on`
timing model against the routed block, port by port at both corners; its
fault times the fast model at the slow corner). `make formal-mutants` proves
each mutant that the bench cannot kill equal to the original RTL, with ABC's
`pdr` on a Yosys miter, and runs each proof's fault copies, which must give a
counterexample (run 12 record: six proofs held, six faults caught, 5 min
51 s at `-j4`). `make formal-domain` tries the proof of the sweep mutant
over the whole trace domain, which `pdr` left undecided after 9,000 s, a
listed miss. `make signoff` runs all of them but `formal-domain`. `make check-bumps` holds the power
sources in `signoff/next_fetch_predictor.bumps.toml` to the bumps that the
power grid stage placed; `make bumps` writes that file.
