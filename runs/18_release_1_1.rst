Run 18: release run of 1.1
==========================

``RECORD=1 THREADS=10 make signoff`` in a fresh clone of commit c2f5428,
build folder empty, from 16:53 to 18:36 UTC on 2026-12-22. The flow reached
the hand-off views at 18:05. This is the release run of 1.1, register-level
clock gating: 45 group gates over 4,284 flops of the RTL beside the trace
domain's gate, with the three fixes that run 17 called for (bump file,
branch buffers above late leaves, BUFx8 gate leaves).

**Result: SIGNOFF FAIL on three small misses, each now listed in
signoff/pending.** The command ended::

    SIGNOFF FAIL next_fetch_predictor (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

* Port skew at FF: 55.70 ps against 55.55 ps, at the retire port register
  ``u_trace_domain/fill.builder.next_address1_q[37]`` (55.47 ps at SS and
  55.20 ps at TT pass; 58.8 ps at SS in run 17).
* Clock slew at TT: 66.9 ps against 60 ps on 7 clock pins, worst at
  ``u_trace_domain/fill.engine.granted_q[2]``.
* Capacitance: one data pin, ``u_trace_domain/_17705_/Y``, at 23.13 fF (SS)
  to 23.23 fF (FF) against 23.04 fF.

The command was run again on this build from a checkout holding those rows
and this run's ``runs/signoff.csv``, with its own ``--out`` folder::

    SIGNOFF OPEN next_fetch_predictor (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

and the record check passed 22 of 22.

The first two sit at late leaves of the trace domain's own tree. With most
registers behind group gates, the ungated registers of the trace domain are
sparse, and the builder's leaves reach far from their branch buffers. The
power goal is met: 74.06 mW against at most 77.5 mW.

Flow
----

The clock tree stage put every group gate at the centre of its registers,
behind a BUFx12 at its pin and one level of BUFx8 leaves (290 in all), and
balanced the gates' registers to within -10.7 to +9.5 ps of the ungated
registers of their clock at the slow corner (``cts_gates.txt``). Every
register sits behind at most one gate: 852 behind none, 5,057 behind one. One
branch buffer above a late leaf became a BUFx24. The router reached no
marker at its tenth iteration (17,050, 3,982, 3,400, 241, 44, 36, 36, 1, 1,
0), and the threshold-voltage swaps found nothing to swap, so their third
round was skipped.

=============================  ============  ============  ============
Timing (ps)                    Tree stage    Global route  Extracted
=============================  ============  ============  ============
setup, slow, after repair      -8.7          -28.0 (63 ps  +12.7
                                             margin)
hold, fast, after repair       +10.0         +5.7          +7.0
insertion, worst sink, slow    344.8         \-            331.6
=============================  ============  ============  ============

Stage times: placement 364 s, clock tree 377 s, routing 2,787 s, swaps 319 s.

Before and after
----------------

Release 1.0 is run 14 (its power split from run 16). Power is at the typical
corner in func_on, at the peak workload unless named. The SRAM figure is the
fixed estimate of the specification's sign-off configuration.

==================================  ====================  ====================
Figure                              Run 14 (1.0)          Run 18 (1.1)
==================================  ====================  ====================
power, peak workload                80.34 mW              74.06 mW
clock tree                          4.42 mW               2.39 mW
registers                           7.06 mW               3.25 mW
other logic                         6.22 mW               5.78 mW
SRAMs (estimate)                    62.63 mW              62.65 mW
power, trace domain isolated        77.82 mW              71.27 mW
isolated, outside the SRAMs         15.26 mW              8.71 mW
flops behind a gate                 2,448 of 5,908        5,056 of 5,908
                                    (41.4%)               (85.6%)
setup, SS                           +13.6 ps              +12.7 ps
hold, FF                            +8.2 ps               +7.0 ps
gating setup at ENA, SS             one gate              +90.2 ps
gating hold at ENA, FF              one gate              +90.3 ps
insertion, worst of 5,831 sinks     305.4 ps              331.6 ps
port skew, SS / TT / FF             46.3 / 34.6 / 28.4    55.47 / 55.20 /
                                    ps                    55.70 ps
IR drop VSS / VDD / VDD_TRACE       1.94 / 1.01 / 0.89%   2.16 / 1.03 / 1.01%
cells at synthesis                  40,376                31,724
cell area (final)                   6,116.0 um2           5,696.8 um2
==================================  ====================  ====================

The gated share counts every flop whose clock passes a gate, the trace
domain's gate included. The gating figures of run 14 were not recorded; in
run 18 ``make gating`` timed the ENA pin of all 46 gates in func_on and
func_iso at both corners, one session a mode and corner. In shift,
``scan_enable`` holds every SE at 1 and OpenSTA leaves the gated registers
untimed (5,065 clock pins), so those are judged by sign-off alone, where
shift met setup and hold.

Power by register group at the peak workload, by the groups of run 16:

==========================  =====  ==========  ==========
Group                       Flops  Run 14      Run 18
==========================  =====  ==========  ==========
FTQ store entries           2,142  2.366 mW    0.350 mW
fill queue entries          772    0.818 mW    0.120 mW
fill engine rows            500    0.566 mW    0.124 mW
event counters              288    0.317 mW    0.096 mW
arbiter write data          127    0.140 mW    0.024 mW
fallback queues             112    0.179 mW    0.183 mW
AHB request and response    108    0.077 mW    0.059 mW
target-select base          94     0.137 mW    0.133 mW
redirect capture            78     0.085 mW    0.018 mW
FTQ head registers          219    0.375 mW    0.357 mW
the rest                    1,468  2.001 mW    1.782 mW
==========================  =====  ==========  ==========

The isolation figures come from bench run ``test=isolation`` on this run's
final netlist, counted from 1300 to 4500 ns as in run 16, through ``signoff
run`` with ``--only power`` on a copy of the configuration that names that
run and window. ``make power-groups`` matched sign-off's total to 0.00% in
both workloads.

Own checks
----------

The sign-off script ended with "21 passed, 2 failed": the command, for the
three misses above, and ``check-model``. Every other own check passed and
caught its planted fault: bumps, ``make gating``, floorplan (its
utilization verdict open by the pending list), outline, SLVT (1.3% of
42,795 functional cells), insertion (331.6 ps worst, at
``fill.engine.granted_q[2]``), gates (at most one gate on every register's
clock path, every SE on ``scan_enable``), control-x, power cycle, scan shift
(trace domain on, off and on again), and ``make -j2 formal-mutants``, where
every proof held and every fault was caught. ``check-model`` read the fetch
port's outputs up to 3.9 ps (slow) and 5.2 ps (fast) more optimistic on the
model than on the block, against 3 ps. The inputs were equal.

The views stage's fast session, with the inputs undriven, read +9.5 ps of
hold, and +16.8 ps at the worst input path (``scan_trace_in[3]``); run 14
read -5.1 ps there.

Not checked or left open
------------------------

* The three sign-off misses above, and the model check's output offset,
  stand in ``signoff/pending``. The late leaves of the trace domain's tree
  were not traced further.
* The utilization verdict of the floorplan check stands open too: 51.5%
  against 54% within 2%, since the outline is fixed at RTL freeze and the
  gates took the enable muxes off.
* Survivor 107 of the sign-off mutant sample is a real difference that the
  locked testbench does not see (``signoff/pending``).
