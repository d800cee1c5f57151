Run 13: the release run, stopped by a marker at a supply via stack
===================================================================

``RECORD=1 THREADS=12 make signoff`` in a fresh clone of commit 6f21fed,
build folder empty, started at 18:04. The flow differs from run 12's only
in the routing stage: ROUTE_END_ITERATION 32 and up to two rounds of
rip-up and reroute of the nets at the markers that the router leaves.

**Result: no release.** The router again kept one marker from its 13th
iteration on, the two repair rounds did not clear it, and the routing stage
ended at 22:11 with three markers and wrote ``route_failed.odb``. The make
stopped there with "0 passed, 2 failed", so no views, ``signoff`` run or
own checks ran on this flow.

Flow
----

============================  ==============================================
Stage                         Result
============================  ==============================================
synthesis                     111 s
floorplan                     utilization 0.5383 in the fixed outline; 23 s
power grid                    109 s
placement                     1,044 s
scan                          208 s
clock tree                    609 s
global route                  no overflow; setup -48.9 ps before repair,
                              +22.3 ps after (63 ps margin); 606 cells
                              resized, 56 buffers, 216 hold buffers, 1,421
                              slew buffers; hold +14.2 ps at FF
detailed route                1 h 42 min to the 32nd iteration, one marker
                              left (below); 37 min for each repair round
repair rounds                 round 1: 2 markers left; round 2: 3 markers
                              left
extracted, route_failed.odb   setup -15.2 ps (TNS -21.9 ps) at SS, hold
                              +4.1 ps at FF; no antenna violation
============================  ==============================================

The database files up to the clock tree have the sizes of run 12's, and
the router's marker counts are the same iteration for iteration (20,965,
4,793, 4,260, 624, 338, 218, 205, 179, 145, 56, 15, 8, 8, then 1 from the
13th iteration), so the run repeated run 12 up to the point where that run
was stopped.

The marker
----------

The report of the 8th iteration placed all 145 markers in one window of
about 10 x 20 um at x 180 to 190 um, y 80 to 100 um, on M2 to M5. This is
the row of logic just north of trace bank 4 (x 164.05 to 180.77 um, top
edge at 86.18 um) at the mouth of the channel to bank 5. From the 16th
iteration on the one marker was::

    violation type: Metal Spacing
        srcs: net:VSS net:u_trace_domain/net17307
        bbox = (182.2170, 89.6230) - (182.2320, 89.6570) on Layer M3

and from the 32nd the same spacing on ``u_trace_domain/_10450_`` at
y 89.116 um. The M5 strap of ``VSS`` (x 182.112 to 182.232 um)
and the trace M5 strap of ``VDD_TRACE`` (x 182.304 to 182.424 um) run
side by side there, each with a via stack down to the M1 rails in every
row, whose M3 landings stand every 0.54 um. The two nets connect cells
placed under the stacks (``_28698_``, ``_28700_``, ``_28701_``,
``_24756_``), and their pin access lands on M3 15 nm from the ``VSS``
landing. The router's later iterations rip up whole windows around a
marker, but the cells and the stacks stay, so the same access comes back.

Rip-up and reroute of the named nets, the repair that run 12's record
added, moved the marker between the two nets: round 1 rerouted
``_10450_`` and left two markers (both nets), round 2 rerouted both and
left three. Each round costs 37 minutes, since the router's first two
iterations walk the whole die even with only a few nets to route.

Fix
---

Each repair round now moves the cells next to a marker apart before the
nets are routed again (``repair_route_markers`` and ``spread_at_markers``
in ``flow/scripts/load.tcl``, commit 09e5aaf): every movable cell within
ROUTE_REPAIR_REACH (1 um) of a marker is shifted ROUTE_REPAIR_SHIFT (6)
sites away from it, on the side where it already lies, the placement is
legalized, and every net of a moved cell is routed again with the nets
that the marker names. ``make route-repair`` applies the same rounds to a
``route_failed.odb`` that an earlier routing stage left.

Repair of this run's database
-----------------------------

The repair of commit 09e5aaf was run on this run's ``route_failed.odb``
(``make openroad-script SCRIPT=flow/scripts/route_repair.tcl`` with that
commit's scripts, 12 threads, started at 22:14). Its one round moved 66
cells, at most 0.9 um (21.0 um in total), and routed 174 nets again::

    Route repair round 1: 3 markers, 66 cells moved, 174 nets to route again: ...
    Route repair round 1: 0 markers left

The router's marker counts in that round were 1,437, 570, 596, 482, 333,
256, 246, 202, 109, 74, 66, 31, 31 and 0 at the 13th iteration, in 58
minutes. The new nets first collided over the whole window, and the router
then worked them out as in its first run. On the extraction of the
repaired database::

    route repair, extracted
      slow  setup WNS    -16.7 ps  TNS      -27.9 ps
      slow  hold  WNS     35.0 ps  TNS        0.0 ps
      fast  setup WNS    212.4 ps  TNS        0.0 ps
      fast  hold  WNS      4.5 ps  TNS        0.0 ps
    detailed route violations: 0
    unrouted nets: none

against -15.2 ps (TNS -21.9 ps) and +4.1 ps on ``route_failed.odb``. The
threshold-voltage swaps after routing are there for such setup misses
(run 11: -36.8 ps extracted, +11.4 ps after them).

This database is not a release candidate, because it was made by a
routing stage that the make did not run. The later stages run on it
below, in the same clone, to try the threshold-voltage swaps, finishing,
views, timing model check and the ``signoff`` run ahead of the release
run.

Global-route correlation
------------------------

``flow/scripts/route_correlation.tcl`` on the repaired ``route.odb``, before
the threshold-voltage swaps, and ``flow/scripts/route_correlation.py`` on
its tables. Offset is extracted minus global-route slack, in ps, over the
200 endpoints with the worst extracted slack:

=============================  =====  ======  ======  ======  =========
Endpoints                      Count  Mean    SD      Worst   95% above
=============================  =====  ======  ======  ======  =========
all, setup, slow               200    -34.0   22.8    -82.0   -72.1
access-cycle ``hit_*``         100    -53.1   13.3    -82.0   -76.1
FTQ store                      38     -20.2   12.3    -54.7   -43.7
FTQ head and pointers          39     -11.4   9.5     -38.1   -31.3
trace bank address             22     -12.5   10.2    -34.9   -29.2
all, hold, fast                200    -2.2    2.5     -14.3   -7.5
=============================  =====  ======  ======  ======  =========

The worst extracted endpoint, ``u_trace_domain/hit_next_low[23]``, read
+65.3 ps on global routes and -16.7 ps extracted. Against run 11's table
the mean offset moved from -29.9 to -34.0 ps and the 95% figure from -62.8
to -72.1 ps, so the 63 ps margin that run 11's table gave was 9 ps short
here, and the threshold-voltage swaps closed the rest (below). The global
route of this session left 126 nets without a route to one of their pins
(EST-0026), among them nets of cells that the repair moved, so a few
endpoints' global-route figures rest on incomplete routes. The margin is
left at 63 ps, because one table more does not show whether the offset
grows with the margin that the resizer is given.

Later stages on the repaired database
-------------------------------------

``make finish views`` started on it at 23:25 in the same clone of commit
6f21fed, with 12 threads, and the global-route correlation beside it with 3.

============================  ==============================================
Stage                         Result
============================  ==============================================
threshold-voltage swaps       6, 1 and 0 cells in three rounds: -16.7,
                              +5.9, then +17.2 ps setup at SS; hold +4.5 ps
                              at FF; 17 min 3 s
finish                        443,076 instances in the database and in the
                              stream; 133 s
views                         design views 41 s, resolved SDC 83 to 115 s
                              a mode
============================  ==============================================

Against run 11 (+11.4 ps setup and +5.4 ps hold after its swaps), setup
ends 5.8 ps better and hold 0.9 ps worse.

Then ``RECORD=0 THREADS=12 bash tests/signoff.sh`` in the same clone, with
the script of commit bce12b3 (the command beside the own checks), started
at 23:59. The command took 1,190 s::

    FAIL  clocks       22 of 24 items passed, 1098 s
            fail port_skew/func_on/SS/core_clk: 0.055574 ns (at most 0.05555), u_ftq.head_target1_q[26]$_DFFE_PP_/CLK at 0.3117, mean 0.2561; 1 of 527 port registers over
            fail port_skew/func_iso/SS/core_clk: 0.055574 ns (at most 0.05555), ...
    FAIL  record       20 of 21 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL next_fetch_predictor (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check fails only because this run did not record (RECORD=0),
and runs/signoff.csv of run 11 predates the aspect goal. The port skew
is a real miss by 0.024 ps: one of the FTQ head registers that the tree
clocks late on purpose arrives 55.57 ps after the mean clock arrival at
the port registers, against 55.55 ps allowed (run 11: 55.3 ps). It holds
at TT and FF (42.5 and 36.1 ps).

==================  ===========================  ================================
Check               Run 11                       Run 13, repaired database
==================  ===========================  ================================
setup, SS           +11.4 ps                     +17.2 ps
hold, FF            +5.4 ps                      +3.3 ps
output setup, SS    \-                           +137.7 ps (``fetch_history[3]``)
port skew, SS       55.3 ps                      55.57 ps (limit 55.55)
IR drop, VSS        1.95%                        1.95%
IR drop, VDD        1.01%                        1.01%
IR drop, VDD_TRACE  0.91%                        0.91%
power               80.4 mW                      80.4 mW
mutants             28 of 30, 19 of 20           28 of 30, 19 of 20
coverage            98.4% lines, 98.8% branches  98.4% lines, 98.8% branches
==================  ===========================  ================================

The other checks passed, among them drc (on 76 of 378 windows), lvs,
equiv, gatesim, crossings, electrical and ir.

Own checks
----------

Every own check but the model check passed, each beside its planted
fault: floorplan (53.9%, 616 pins on their sides, 5,908 scan flops),
outline (1.997:1, 56.4%), SLVT (1.1% of functional cells, 493 of 46,197),
insertion (313.5 ps worst of 5,831 sinks, late arrival 335.9 ps),
control-x, power-cycle (278 resume cycles, no unknown output in 3,443
core cycles) and scan-shift (12 chains, trace domain on, off and on
again).

The model check timed the ``func_on`` models against the routed block,
both sides without derates and without the input driving cells, for the
first time on a routed database. Every input arc equals the block's at
both corners. Every output's setup slack reads less on the model::

    group          check  corner    block    model difference  worst_port
    ahb_outputs    setup  slow      945.5    911.8    -33.8  ahb_hrdata[8]
    fetch_outputs  setup  slow      162.2    127.6    -34.6  fetch_history[3]
    redirect       setup  slow      166.6    166.6      0.0
    retire         hold   slow       62.6     62.6     -0.0  retire_record[161]
    ahb_outputs    setup  fast     1060.0   1045.8    -14.3  ahb_hrdata[8]
    fetch_outputs  setup  fast      413.2    399.5    -14.3  fetch_target1[10]
    FAIL: 506 ports differ by more than 3 ps or are timed on one side only

The model is pessimistic on every output, by about 34 ps at the slow
corner and 14 ps at the fast one, so a chip-level timing of the outputs
from it is safe but loses that much. The cause was not found in this
session. The inputs, whose arcs also carry the clock tree, agree exactly,
so the clock side is alike on both. The difference lies on the output
side, where the model's output pin also carries a capacitance of 0.39 fF
that the port does not. Its planted fault (the fast model at the slow
corner) failed as it must. This stands as a listed miss in signoff/pending.

``make -j2 formal-mutants`` ran beside the checks, 9 min 49 s: every
proof held and every fault was caught (fill_s22 proved in 192 s, fill_s99
374, arbiter_s9 1, bank_pair 76, select_s9 4, engine_s9 37; the six fault
copies failed in 0 to 279 s). The script ended with "18 passed, 2
failed" (the command and the model check), 34 minutes after it started:
the command took 20 minutes, the own checks 24 and the proofs 10 more.

CI
--

``.ci/run`` in a fresh clone of commit 09e5aaf with an empty HOME and
``THREADS=3``, beside the routing stage's second repair round (12
threads): 5 passed, 0 failed, 1,156 s.

What is left
------------

* The port skew of the late-clocked FTQ head registers at SS, 0.024 ps
  over in this database and 0.3 ps under in run 11: the tree's late
  leaves need a margin below the limit, or a repair after routing.
* The output arcs of the timing model, 34 ps (SS) and 14 ps (FF) more
  pessimistic than the block.
* The release run, from a fresh clone, with the new repair rounds in the
  routing stage. In run 13 the router took 1 h 42 min to its 32nd
  iteration and each repair round about an hour, so the release run needs
  about 5 h 30 min to the end of the own checks at 12 threads.
