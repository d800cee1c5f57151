# Shaunavon next-fetch predictor

`next_fetch_predictor` is the trace-based next-fetch predictor of one core of
a 64-core server chip. Every two core cycles it tells the fetch unit where to
go next, with one trace of up to three branches and two taken ones. It is a
flat ASAP7 block at 900 MHz with ten SRAM macros: a 2,048-entry, four-way
trace table in eight 256x128 banks, on a supply (`VDD_TRACE`) that the
package regulator removes in the core's efficiency state, and a 512-entry
fallback table in two 256x64 banks that keeps predicting while it is off.

![Routed and filled database of the ECO in run 26, release 1.3, supply meshes hidden](runs/final.png)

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

Release 1.3 is an ECO of release 1.2, commit `38d96ac`, from run 26
(`runs/26_release_1_3_trace_buffers.rst`): one `RECORD=1 THREADS=10 make
signoff` in a fresh clone of that commit with an empty build folder, nothing
run by hand, which also wrote the hand-off views. Release 1.2's
configuration ended in **SIGNOFF PASS** (28 passed) and the ECO's in
**SIGNOFF PASS** (29 passed); every own check on both passed and caught its
planted fault, `check-upf` on the ECO's views included, and every mutant
proof held, so `make signoff` ended with all 57 of its steps passed. The only pending
row is the floorplan check's utilization, as in release 1.2. To rebuild
release 1.3, check out `38d96ac` or later and run `RECORD=1 THREADS=10 make
signoff`; the hand-off views, with a UPF written against their flat
netlist, come from the ECO's database, in `build/eco/views`. Before
`38d96ac` the ECO left nine always-on buffers between four trace-domain
outputs and their clamps (runs 24 and 25, commit `a81e198`); release 1.2's
own layout, rebuilt from its flow, keeps them, so take the views of release
1.3.

Release 1.3 fixes a fault of release 1.2's AHB reset. There the bridge
entered reset two `ahb_clk` edges after `ahb_reset_n` fell, and in those
edges it could still raise a write's request with the `ahb_hwdata` that the
fabric drives in its own reset, which the register file then wrote. In 1.3
the AHB reset synchronizer clears at once on `ahb_reset_n` and releases on
the clock (two `DFFASRHQNx1` flops), and the bridge's request flop clears on
the pin itself, so from the first edge of the reset the bridge takes no
address phase, raises no request and captures no write data
(`doc/interface.rst`, section AHB reset; `ahb_reset_n` must stay low for at
least one `ahb_clk` period). The bench test `ahb_reset_window` drives the
case and fails on release 1.2. The change is a scripted edit of release
1.2's routed database (`eco/`): the nine always-on buffers that release
1.2's flow left between trace-domain outputs and their clamps move into the
trace domain, the three scan flops leave the chains and
are replaced, two flops move between chains to keep them balanced, the six
new cells are legalized with every other cell held, and every signal net and
the touched clock nets are routed again from fresh guides, since routing the
touched nets alone among the old wires left router markers that no repair
round cleared; the 732 untouched clock nets keep their wires, which holds
the port skew at 46.5 ps. A pin that the new wires put over its
slew or capacitance limit is buffered and the signal nets are routed again;
in run 26 there was none. Its sign-off
configuration, `signoff/next_fetch_predictor_eco.toml`, holds it to release
1.2's database (ports, pins, outline, placement and clock tree, the three
replaced flops and the nine moved buffers as exceptions; 6 cells added, 3
removed, 9 moved in run 26) and proves its netlist equal
to the patched RTL resynthesized. The ECO's own reset-path report times the
assertion through the clear arcs, which sign-off's timing does not.

Release 1.2 is commit `54fbe1b`, from run 21 (`runs/21_release_1_2.rst`):
one `RECORD=1 THREADS=10 make signoff` in a fresh clone of that commit with
an empty build folder. It ended in **SIGNOFF PASS** (28 passed), every own
check passed and caught its planted fault, and every mutant proof held. The
only pending row is the floorplan check's utilization, which stays open
because the outline is fixed at RTL freeze. To rebuild release 1.2 alone, check out `54fbe1b` and run `make signoff`;
`make signoff` at release 1.3 rebuilds it too, before the ECO.

Release 1.2 closes release 1.1's misses at their causes. The flow now builds
the core clock's trees itself, with leaves at clusters of registers, branches
at clusters of leaves, one balance target for every leaf and gate, and SRAM
branches of their own (`doc/specification.rst`, section Floorplan). Port
skew is 46.5 ps at most (limit 55.55 ps, goal 50 ps), clock slew at TT
42.5 ps (limit 60 ps, goal 54 ps) and the worst pin 95.6% of its capacitance
limit. The placement and tree repairs keep 20% of slew and capacitance in
hand, and the ECO stage repairs any pin still over its limit on the routed
wires. The timing models' clock-to-output tables follow the block, since the
installed model writer leaves out the output wire (`doc/integration.rst`).
Scan chains keep a gate's flops together and end off the next-fetch loop,
and with the SRAM branches that took the tree stage's hold buffers from
4,547 (run 19) to 847 (run 21). The bench now tests an AHB reset that cuts off a register
access, and catches mutant 107. Power at the peak is 74.89 mW (goal at most
77.5 mW; 74.06 mW in release 1.1), 72.12 mW with the trace domain isolated.
Runs 19 and 20 (`runs/19_first_run_of_1_2.rst`) were the trials on the way.

Release 1.1 is commit `c2f5428`, from run 18 (`runs/18_release_1_1.rst`),
which added register-level clock gating: 45 register groups, 4,284 flops of
the RTL, have clock gates of their own beside the trace domain's gate, and
85.6% of the 5,908 flops sit behind a gate (41.4% in release 1.0). It ended
in SIGNOFF FAIL on three small misses (port skew at FF 55.70 ps, clock slew
at TT 66.9 ps on 7 pins, one data pin 0.4% over its capacitance limit), and
SIGNOFF OPEN with them pending. To rebuild it, check out `c2f5428` and run
`make signoff`. Run 16 (`runs/16_power_baseline.rst`) gives the power of
release 1.0 by part and by register group.

Release 1.0 is commit `e4bf3a8`, signed off by run 14
(`runs/14_release_run.rst`, SIGNOFF PASS). To rebuild it, check out
`e4bf3a8` and run `make signoff`. A second clean run of it on another
machine (run 15, commit `8a46ae1`) also gave SIGNOFF PASS. The detailed
router's result, and with it the final setup slack, is not repeated exactly
between machines at a fixed thread count (+11.5 ps at SS in run 15 against
+13.6 ps in run 14), so a release's figures are those of its own run.

### Open items

- Release 1.2's flow assigns every cell of a chain of two or more added
  buffers between a trace-domain output and its clamp to the always-on
  domain (`flow/scripts/domain.tcl`), and release 1.2's layout has nine
  such buffers on `VDD`. Release 1.2's flow stays frozen; the ECO's rule
  (`eco/scripts/domain_chains.tcl`) and its first step put them in the
  trace domain for release 1.3.
- Routing the ECO's touched nets alone among release 1.2's wires kept 15
  router markers at neighbouring pins in every round (`runs/22_release_1_3.rst`),
  so the ECO routes every signal net again from fresh guides (34,082 of
  34,103 nets changed, run 26), twice where a pin is over a limit.
- A core port's transfer taken in the two edges before the core's
  synchronized reset leaves no effect past the reset, by reading of the RTL
  (`doc/specification.rst`, section Core reset); no bench test drives a
  redirect in those two edges.

- The floorplan check's utilization is 51.5% against 54% within 2%, as the
  outline stays fixed while gating took the enable muxes off (pending).
- Hold at the fast corner is thin: +1.5 ps for the ECO in run 26, on a
  path inside the trace domain's fill unit away from the moved buffers
  (cause not analysed; +7.7 ps in run 25), +5.6 ps for release 1.2 in run
  21. The VSS drop reads 2.31% of the supply
  against 2.4%.
- The flow's clock tree draws 3.30 mW against 2.39 mW in run 18, since its
  leaves are smaller and 84 delay buffers balance them.
- The late buffers of the FTQ head registers still need the tree stage's
  removal step at 40 ps after the mean, as delay steps of about 22 ps can
  leave a leaf half a step over its target.
- Release 1.2's own ECO stage (`flow/`), whose electrical repair runs only
  where a pin is over its limit, was tried on run 18's routed database: it
  inserted 3 buffers, and its detailed routing stopped on a pin without an
  access point. Its retry has not been seen to finish; that stage is locked
  with release 1.2, and release 1.3's ECO has a repair step of its own, which
  run 24 exercised.
- The proof of the sweep mutant over the whole trace domain is undecided
  after 9,000 s (run 12), and the whole fill-unit proof of survivor 22 after
  1,800 s on the gated RTL. Both survivors are proved in parts, and the
  composition of the parts is argued, not proved.
- The timing models carry one clock-to-output arc per output, from its
  longest path, so output hold must be timed at the top on the block's
  netlist and SPEF, not on the models (`doc/integration.rst`).
- Timing, power and drop figures of the SRAMs rest on abstract macros and
  are estimates.

## Targets and results

Figures that rest on the SRAM models (timing, power and drop) are
estimates, because the fakeram macros have typical-only timing views and no
power model.

| Target | Limit | Release 1.3, run 26 | Release 1.2, run 21 | Release 1.1, run 18 | Release 1.0, run 14 | Source |
|---|---|---|---|---|---|---|
| Throughput | at most 2.0 cycles per trace | 2.0 | 2.0 | 2.0 | 2.0 | bench `test=workload` under `signoff` |
| Redirect to prediction | at most 6 cycles | 4 | 4 | 4 | 4 | bench `test=redirect,paths` |
| Trace predictions after power-good | at most 300 cycles | 278 | 278 | 278 | 278 | bench `test=power_cycle`, `make check-power-cycle` |
| Size | about 50,000 instances (estimate) | 31,961 cells at synthesis of the patched RTL, 38,444 placed cells | 31,724 cells at synthesis, 38,441 placed cells (fill, decap and taps aside) | 31,724 and 42,795 | 40,376 and 46,129 | `signoff`, `make check-slvt` |
| Power at the peak workload (goal) | at most 77.5 mW | 74.85 mW, 62.64 mW of it the SRAM estimate | 74.89 mW, 62.64 mW of it the SRAM estimate | 74.06 mW | 80.34 mW | `signoff`, `make power-groups` |
| Setup slack at 900 MHz, SS, 5% OCV, 33 ps | 0 | +21.8 ps in func_on and func_iso; shift met | +12.2 ps in func_on and func_iso; shift met | +12.7 ps | +13.6 ps | `signoff` |
| Hold slack, FF | 0 | +1.5 ps | +5.6 ps | +7.0 ps | +8.2 ps | `signoff` |
| Port skew at port registers (goal 50 ps) | 5% of the period (55.55 ps) | 46.5 ps at SS, 36.0 ps at TT, 30.4 ps at FF | 46.5 ps at SS, 36.1 ps at TT, 30.6 ps at FF | 55.47, 55.20 and **55.70 ps (miss)** | 46.3, 34.6 and 28.4 ps | `signoff` |
| Clock slew at TT (goal 54 ps) | 60 ps | 44.0 ps | 42.5 ps | **66.9 ps on 7 pins (miss)** | met | `signoff` |
| Pin capacitance | Liberty limits | 93.4% of its limit at worst | 95.6% of its limit at worst | **one data pin 0.4% over (miss)** | met | `signoff` |
| Outline | about 2:1 at 54% | the same | 258.768 x 129.6 um core, fixed at RTL freeze; **51.5% with the synthesized cells (open, pending)** | the same | 53.9% and 56.4% | `make check-floorplan`, `make check-outline`, `signoff` goals |
| SLVT share | at most 32% of cells | 1.8% (692 of 38,444) | 1.8% (692 of 38,441) | 1.3% | 1.0% | `make check-slvt` |
| Core clock insertion delay | at most 350 ps | 283.4 ps at most of 5,831 sinks (mean of early and late; late arrival up to 303.8 ps), SRAM clock pins included, extracted wires | 290.4 ps to the worst of 5,831 sinks, SRAM clock pins included, extracted wires | 331.6 ps | 305.4 ps | `make check-insertion` |
| Gate levels on a register's clock path | at most 1 | the same | 1 (5,057 registers), 0 (852) | the same | 1 | clock tree report, `make check-gates` |
| Gating setup and hold at ENA | 0 | +49.5 ps at SS, +91.2 ps at FF, func_on and func_iso | +59.2 ps at SS, +90.7 ps at FF, func_on and func_iso | +90.2 and +90.3 ps | one gate | `make gating` |
| Static IR drop at peak | at most 2.4% per rail | VSS 2.31%, VDD 1.15%, VDD_TRACE 0.85% (estimate) | VSS 2.32%, VDD 1.16%, VDD_TRACE 0.85% (estimate) | 2.16, 1.03 and 1.01% | 1.94, 1.01 and 0.89% | `signoff` |
| Testbench mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 on the patched RTL and bench | 28 of 30, 19 of 20; survivors 8, 22 and 93 proved equal by `make formal-mutants` | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | `signoff`, `make formal-mutants` |
| Line and branch coverage | 90% | 99.0% of lines, 98.8% of branches | 98.8% of lines, 98.8% of branches | the same | 98.4% and 98.8% | `signoff` |
| Timing model against the block | within 3 ps a port | every compared port within 3 ps (output hold not compared) | 0.0 ps at every compared port | **outputs up to 5.2 ps optimistic (miss)** | within 2.4 ps | `make check-model` |

The router left 0 markers after its tenth iteration; global routing had no
overflow, and the DRC deck left no marker of a rule that stock blocks keep.
At 1.25 times the peak the VSS drop is 2.90% of the supply, which leaves
0.10% of the 3% limit for the package and the chip grid
(`doc/integration.rst`).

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
on a planted fault), then applies the ECO's patches and runs the ECO
configuration's lock, design and bench checks on the patched copy, and
`check-domain-chain` with its fault.
`.ci/run` calls it. In a fresh clone of commit `38d96ac` with an empty
HOME and `THREADS=3`, beside the release run 26, it passed in 20 min 56 s
(9 passed, 0 failed).

| Command | What it builds |
|---|---|
| `make synth` | synthesized netlist, `build/flow/synth.v` |
| `make floorplan`, `make pdn` | floorplan and power grid databases |
| `make place` | placed database with timing repair, reports and picture |
| `make scan`, `make cts`, `make route` | stitched, clock tree and routed databases |
| `make route-repair` | routed database from a `route_failed.odb` that an earlier routing stage left: the cells at its markers moved apart and their nets routed again |
| `make eco` | routed database repaired where a pin is over its slew, capacitance or fanout limit on the routed wires (the touched nets routed again), then with the cells of failing setup paths swapped to a faster threshold voltage, SLVT included, in up to three rounds (a round after one that swapped no cell is skipped) |
| `make finish`, `make views` | filled database, GDS and picture; in `build/views` the GDS, LEF, netlist, UPF, SPEF per corner, one resolved SDC per mode and a Liberty timing model per mode and corner |
| `make gating` | clock-gating setup and hold at every gate's enable, each mode at both corners, one session a mode and corner (`gating_slow.txt`, `gating_fast.txt`) |
| `make power-groups` | power of a final database by part (clock tree, registers, other logic, SRAMs) and by register group, from a sign-off run's activity, and the gated share of flops |
| `make bench` | the testbench runs under `signoff` |
| `make eco-src` | the copy of the RTL, constraints, testbench and test data with the patches in `eco/` applied, in `build/eco/src`, and its design description `build/eco/design.json` |
| `make eco-synth` | the patched RTL synthesized, `build/eco/synth/synth.v`, the reference of the ECO's equivalence |
| `make eco` | also, after release 1.2's stage above, the ECO on release 1.2's routed database, one step a session: every always-on buffer between a trace-domain output and its clamps moved into the trace domain (its group, region and supply) with every other cell held, chains rebalanced around the three flops, the clear flops and tie cells, legalization of the new cells with every other cell held, routing of every signal net and the touched clock nets from fresh guides with the other clock nets' wires kept, and a repair of any pin over its slew or capacitance limit (a buffer, legalized alone, then every signal net routed again from fresh guides, the pins counted again, up to two rounds), in `build/eco/flow` |
| `make eco-finish`, `make eco-views`, `make eco-gating` | the ECO's filled database, GDS and picture, its hand-off views in `build/eco/views`, and its clock-gating checks, by the flow's own scripts; the views' UPF is written from the final database against the flat netlist (`eco/scripts/upf.tcl`) |
| `make check-upf` | the power intent of the ECO's views against their netlist and the final database's supplies: every name in the UPF found in the netlist, every cell on its domain's primary supply, and every load outside the trace domain of a trace domain output a clamp whose enable comes through buffers from the isolation signal of the strategy that covers it, and that clamps to its value at its sense; `-fault` runs it on release 1.2's RTL-level UPF and on three edited copies of the views' own (no scan strategy, one trace domain cell left out, the sense flipped), each of which must fail |
| `make check-domain-chain` | the ECO's rule for added cells (`eco/scripts/domain_chains.tcl`) on planted chains of added buffers around trace-domain outputs, clamps and their enable: each cell must take its listed domain and no always-on cell may stand between a trace output and its clamp; `-fault` runs the flow's own rule on the same chains, which leaves the chains between trace outputs and clamps always-on and must fail |
| `make check-domain-crossings` | the query for always-on cells between trace-domain outputs and their clamps on the ECO's final database, which must find none; `-fault` runs it on release 1.2's final database, where it must find some |
| `make check-reset-paths` | the ECO's own timing of the AHB reset assertion through the clear arcs, at both corners; `-fault` runs it on release 1.2's database and on a delayed clear, both of which must fail |
| `make check-request-clear` | the proof that the request flop's D is low whenever the bridge is in reset and that the reset lasts two edges past the release; `-fault` gives two counterexamples |
| `make signoff` | release 1.2's stages to the views and its whole `signoff` run with the project's own checks and mutant proofs, then the ECO, its `signoff` run and the own checks on its netlist and database |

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
listed miss. `make signoff` runs all of them but `formal-domain` and `formal-fill-s22` (the whole fill-unit proof of survivor 22, undecided at 1,800 s on the gated RTL; its two-part proof is among the proofs). On the ECO, `make signoff` runs the same own checks on its netlist and
database, the floorplan and scan check with `FLOORPLAN_CHAINS=1` (every scan
flop on one chain, each domain's chains within one flop, the clear flops
off the chains; `check-floorplan-chains-fault` moves a flop between chains),
`check-cell-models` (the simulation models of `DFFASRHQNx1` clear, set and
clock; its fault cuts the clear), `check-domain-chain`,
`check-domain-crossings`, `check-upf`, `check-reset-paths` and
`check-request-clear`. `make check-bumps` holds the power
sources in `signoff/next_fetch_predictor.bumps.toml` to the bumps that the
power grid stage placed; `make bumps` writes that file.
