Run 21: release run of 1.2
==========================

``RECORD=1 THREADS=10 make signoff`` in a fresh clone of commit 54fbe1b,
build folder empty, from 23:18 on 2026-12-22 to 00:43 UTC on 2026-12-23.
The flow reached the hand-off views at 00:20. This is the release run of
1.2: the flow's own clock trees with one balance target, SRAM branches of
their own, scan chains that keep a gate's flops together and end off the
next-fetch loop, the repair margins and the ECO stage's electrical repair,
and timing models whose output tables follow the block.

**Result: SIGNOFF PASS.** The command ended::

    SIGNOFF PASS next_fetch_predictor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off script ended with "23 passed, 0 failed": every own check passed
and caught its planted fault, ``check-model`` with 0.0 ps of difference at every
compared port, and ``make -j2 formal-mutants``, where every proof held and every
fault was caught. The only pending row is the floorplan check's
utilization (51.5% against 54%, the outline fixed at RTL freeze). Both
sign-off goals of this release held: port skew 46.5 ps (at most 50) and clock
slew 42.5 ps (at most 54).

Flow
----

The tree stage built 61 and 65 leaves below the always-on and trace roots,
under 15 and 16 branch buffers and 4 and 5 above them, 309 leaves below the
group gates and two SRAM branches, and set the balance target at 240.2 ps
(the 75% point of 169 leaves and gates), with 84 delay buffers. 12 of the
late buffers of the FTQ head registers came off at the 40 ps limit. The router
reached no marker at its tenth iteration (16,428, 4,039, 3,465, 400, 135,
75, 33, 29, 29, 0). The ECO stage's electrical repair found no pin over its
limit (worst capacitance ratio 0.956) and kept the routed database, and the
threshold-voltage swaps took setup from +5.1 to +12.2 ps in two rounds.

=============================  ============  ============  ============
Flow timer (ps)                Tree stage    Global route  Extracted
=============================  ============  ============  ============
setup, slow, after repair      -0.4          \-            +5.1, +12.2
                                                           after swaps
hold, fast, after repair       +15.0         \-            +5.6
worst sink, slow               303.1         \-            290.4
port registers from the mean,  39.9 / 33.1   \-            46.5 / 30.6
slow / fast
worst clock pin slew, slow     44.6          \-            48.4
=============================  ============  ============  ============

Stage times: placement 335 s, scan 55 s, clock tree 321 s, routing
2,077 s, electrical repair 50 s, swaps 325 s.

Before and after
----------------

Power is at the typical corner in func_on, at the peak workload unless
named, split as sign-off reports it. The SRAM figure is the fixed estimate
of the sign-off configuration. Hold buffers are counted by
``report_hold_buffers``; run 14's tree-stage count comes from its commit
rebuilt to that stage at its thread count.

=================================  ===================  ===================  ===================
Figure                             Run 14 (1.0)         Run 18 (1.1)         Run 21 (1.2)
=================================  ===================  ===================  ===================
sign-off                           PASS                 FAIL, three misses   PASS
port skew, SS / TT / FF            46.3 / 34.6 /        55.47 / 55.20 /      46.5 / 36.1 /
                                   28.4 ps              55.70 ps             30.6 ps
clock slew, TT                     met                  66.9 ps              42.5 ps
worst capacitance of its limit     met                  100.8%               95.6%
setup, SS                          +13.6 ps             +12.7 ps             +12.2 ps
hold, FF                           +8.2 ps              +7.0 ps              +5.6 ps
gating setup at ENA, SS            one gate             +90.2 ps             +59.2 ps
gating hold at ENA, FF             one gate             +90.3 ps             +90.7 ps
insertion, worst of 5,831 sinks    305.4 ps             331.6 ps             290.4 ps
hold buffers, tree stage           1,011                5,071                1,517
hold buffers, final                \-                   5,693                1,558
placed cells                       46,129               42,795               38,441
cell area                          6,116.0 um2          5,696.8 um2          5,385.8 um2
power, peak workload               80.34 mW             74.06 mW             74.89 mW
clock tree                         \-                   2.39 mW              3.30 mW
registers                          \-                   3.25 mW              3.30 mW
other logic                        \-                   5.78 mW              5.65 mW
power, trace domain isolated       77.82 mW             71.27 mW             72.12 mW
IR drop VSS / VDD / VDD_TRACE      1.94 / 1.01 /        2.16 / 1.03 /        2.32 / 1.16 /
                                   0.89%                1.01%                0.85%
timing model against the block     within 2.4 ps        5.2 ps (miss)        0.0 ps
=================================  ===================  ===================  ===================

Run 14's split of power was taken on a different grouping (run 16) and is
left out here. The clock tree takes 0.91 mW more than in run 18. The flow's
leaves are smaller than the builder's (126 ungated leaves of at most 20
registers within 50 um, 309 below the gates against 290), and 84 delay
buffers balance them. Other logic, which holds 4,135 fewer hold buffers,
fell by 0.13 mW. The peak stays under the goal of 77.5 mW. The VSS drop rose to 2.32%
of the 2.4% limit, worst at a delay buffer of the trace tree
(``clkbuf_delay_clkbuf_tree_0_61_0`` at (155.95, 123.12)).

The isolation figure comes from bench run ``test=isolation`` on this run's
final netlist, counted from 1300 to 4500 ns as in runs 16 and 18, through
``signoff run`` with ``--only power`` on a copy of the configuration that
names that run and window.

Worst setup path
----------------

The worst setup path at SS in func_on runs from
``u_trace_domain/parity_q[3]`` to ``u_trace_domain/hit_next_history[13]``
at +12.2 ps, the path that was worst in run 18 (+12.7 ps). Runs 14 and 15
started their worst path at ``select.start_tag[1]``, the last flop of a trace
chain whose net carried a 90 um branch to the clamp of
``scan_trace_out[1]``. No chain ends on a register of the next-fetch loop
now, and each ends on an allowed flop near its scan-out port.

Own checks
----------

The floorplan check (its utilization verdict open by the pending list),
outline, SLVT, insertion (290.4 ps worst, at
``u_trace_domain/bank[0].memory.memory/clk``), gates, control-x, power
cycle, scan shift, bumps, ``make gating`` and ``check-model`` passed and
caught their planted faults. The mutant sample caught 28 of 30 and 19 of 20
in control: mutant 107 (the AHB bridge's settle counter) is caught by the
bench's AHB reset test, and survivors 8, 22 and 93 are proved equal by
``make formal-mutants``.
