Run 23: release run of 1.3 that lost the router's patches
==========================================================

``RECORD=1 THREADS=10 make signoff`` in a fresh clone of commit 7cbdfe6,
build folder empty, started at 10:24 UTC on 2026-12-23 and ended at 13:08.
It is the third routing of the AHB reset ECO (``runs/22_release_1_3.rst``
gives the first two and the edit list): every signal net and the touched
clock nets routed again from fresh guides, the other 732 clock nets' wires
kept, and the repair step, where a pin is over a limit, buffering it and
routing every signal net again from fresh guides. The clone sat beside no
locked-limits folder, so neither ``signoff run`` compared the lock (its
check reads "not applicable").

**Result: release 1.2 SIGNOFF PASS; the ECO SIGNOFF FAIL** on routing, drc
and lvs::

    SIGNOFF PASS next_fetch_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL next_fetch_predictor_eco (not signed off): 25 passed; failed: routing, drc, lvs; not applicable: lock, antenna, rebuilt, levels, faults, record

The sign-off script ended with "50 passed, 1 failed": every own check on
both configurations passed and caught its fault, and the mutant proofs
held; the one failure is the ECO's ``signoff run``.

What happened
-------------

Routing left 0 markers after 10 iterations, with one pin over its limit at
FF (``u_trace_domain/_17705_/Y``, as on trial 7). The repair step buffered
it (``wire20016``, ``BUFx2_ASAP7_75t_L``), legalized that cell alone,
routed 39,207 nets again from fresh guides with 0 markers, and then found
no pin over a limit (``eco_repair.txt``)::

    pins over a slew or capacitance limit on the routed wires: 1
    round 1: cells added, resized or moved: 1: wire20016 (BUFx2_ASAP7_75t_L)
    nets routed again from fresh guides: 39207
    round 1: markers: 0, unrouted: 0
    round 1: pins over a slew or capacitance limit after the repair: 0
      slow  setup WNS     18.7 ps  TNS        0.0 ps
      fast  hold  WNS      7.7 ps  TNS        0.0 ps

The step, however, wrote its database after ``extract_parasitics``, which
drops the router's patches. The ECO's sign-off then found 23,378 router
rule markers (15,287 M2 minimum-area, 2,876 M3 corner-spacing among them),
17,037 deck markers in rules that stock blocks keep clean, and 146
database wires missing from the GDS::

    fail rules/Min_Area/M2: 15287 in build/signoff/eco-command/routing/violations.txt
    fail rule/V1.M2.EN.2: 15482 of 'enclosure of V1 by M2 on one side : 5nm'
    fail gds/wires: 146 wires, vias or pins of the database are missing from the GDS
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routing step's own database (``routed.odb``) is written before its
extraction, which is why run 22, whose repair step found no pin over a
limit and kept that database, passed these checks. Trial 8, the repair
step on trial 7's database, was judged by a timing-only sign-off run and
so did not show it.

Fix (commit b75bae2): the repair step writes the routed database before
the extraction in each round and keeps it as ``eco.odb`` only when no pin
is left over a limit.

Figures of the ECO that do not rest on the wires' patches
---------------------------------------------------------

Frozen: 0 changes to ports, pins, pin order, outline, placement or clock
tree beyond the three flops; cells added 7 (goal 8), removed 3, resized 0,
moved 0, nets rerouted 37,422 (goal 39,901). Setup +19.3 ps at SS, hold
+7.7 ps at FF; port skew of ``core_clk`` 47.6 / 36.9 / 31.3 ps at SS / TT /
FF (goal 50 ps, met; from ``u_ftq.head_slot_end_q[11]``); clock slew at TT
43.7 ps; IR drop VSS 2.31%, VDD 1.17%, VDD_TRACE 0.85%; power 74.86 mW.
These timing and capacitance figures come from the ECO's database without
patches, and run 24 gives them again with the patches kept.
