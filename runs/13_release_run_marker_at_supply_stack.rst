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

CI
--

``.ci/run`` in a fresh clone of commit 09e5aaf with an empty HOME and
``THREADS=3``, beside the routing stage's second repair round (12
threads): 5 passed, 0 failed, 1,156 s.

What is left
------------

* The release run, from a fresh clone, with the new repair rounds in the
  routing stage. In run 13 the router took 1 h 42 min to its 32nd
  iteration and each repair round about an hour, so the release run needs
  about 5 h 30 min to the end of the own checks at 12 threads.
