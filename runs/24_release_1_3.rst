Run 24: release run of 1.3, the AHB reset ECO
==============================================

``RECORD=1 THREADS=10 make signoff`` in a fresh clone of commit b75bae2,
build folder empty, with the locked limits beside the clone, started at
13:04 UTC on 2026-12-23 and ended at 15:48. It builds release 1.2 and
signs it off, makes the ECO on that build's routed database and signs it
off with ``signoff/next_fetch_predictor_eco.toml``, and runs the own checks
on both.

**Result: SIGNOFF PASS on both configurations.** The commands ended::

    SIGNOFF PASS next_fetch_predictor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS next_fetch_predictor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both compared the lock (0 of 64 locked files missing or changed on the
ECO). Every own check of release 1.2 and of the ECO passed and caught its
planted fault, and every mutant proof held: the sign-off script ended with
"51 passed, 0 failed" at 15:48. With ``RECORD=1`` the commands wrote
both configurations' rows of ``runs/signoff.csv`` (their record checks are
not applicable in a recording run). Release 1.2's figures are those of run
21 again (setup +12.2 ps, hold +5.6 ps, power 74.89 mW).

Run 23 (``runs/23_release_1_3_patches_dropped.rst``) made the same edits
and routing, and its ECO failed sign-off on routing, drc and lvs because
the repair step wrote its database after the extraction; this run differs
from it only in that fix, and its timing figures are the same to the
tenth of a picosecond.

The failing case on release 1.2
-------------------------------

The bench test ``ahb_reset_window`` (patch ``eco/tb.patch``, run as
``+test=ahb_reset,ahb_reset_window``) was written from the interface guide.
A write's address phase is taken, then ``ahb_reset_n`` falls 0 to 4 edges
later, against the settle count (an access at edges 3 to 6 after an earlier
reset) and a previous access whose acknowledge is still high, for one to
three edges, while the fabric drives ``ahb_hwdata`` = ``e5e7da7a``, a value
that no write of the test uses. An access follows at edge 3 after the rise.
Address phases in the two edges after the fall must get the two-cycle
ERROR and reach no register. Built by hand with the bench stage's Verilator
command on release 1.2's RTL, the run ended ``BENCH FAIL stopped after 60
failed checks``; among them::

    CHECK FAIL cycle 4827: read at edge F+0, ahb_reset_n low at F to F+0: ERROR ended at edge F+4, not F+2
    CHECK FAIL cycle 4901: write at edge F+0, ahb_reset_n low at F to F+0: REDIRECTS reads e5e7da7a at edge 3, expected 2d0591be (written 3ca4fd46, reset data e5e7da7a)
    CHECK FAIL cycle 5615: write to the idle bridge at edge A, ahb_reset_n low at A+0 to A+0, write at edge 3, read back: REDIRECTS reads e5e7da7a, the ahb_hwdata of the AHB reset (before 2d0591be, written 771c0126)
    CHECK FAIL cycle 9143: write right after a read at edge A, ahb_reset_n low at A+2 to A+2, read at edge 3, read at edge 3: REDIRECTS reads e5e7da7a, the ahb_hwdata of the AHB reset (before 9c773a74, written ce74551c)

On the patched RTL the same run ends ``BENCH PASS`` after 15,253 core
cycles. The sign-off mutants of the patched RTL caught every mutant drawn
in ``ahb_bridge.v`` and ``async_reset_synchronizer.v`` (five). Of ten
mutants made by hand in the reset logic, the bench misses six, none of
which a check at the ports can see (a synchronous request flop, the capture
gates left open in reset, the core-side synchronizers resetting to 0, the
request left high in reset); the request flop's clear is instead proved by
``make check-request-clear``, whose assertions fail on a synchronous or
uncleared request.

Edit list
---------

The edit steps (``eco/scripts/scan_chains.tcl``, ``reset_flops.tcl``,
``place.tcl``) report, for release 1.2's routed database:

- bypass ``u_ahb_reset_synchronizer.first_stage$_DFF_P_``:
  ``ahb_hrdata[27]$_SDFF_PP0_/SI`` from ``_03383_`` to ``_00086_``
- bypass ``u_ahb_reset_synchronizer.second_stage$_DFF_P_``:
  ``ahb_hrdata[20]$_SDFF_PP0_/SI`` from ``ahb_reset`` to ``_00073_``
- bypass ``request$_SDFFE_PN0P_``: ``ahb_hrdata[26]$_SDFF_PP0_/SI`` from
  ``_03378_`` to ``_00104_``
- move ``u_fallback_table.queue0_q[10]$_DFFE_PP_`` from chain 4 into chain 7
  after ``u_fallback_table.queue1_q[7]$_DFFE_PN_`` (0.5 um of detour), and
  ``u_register_file.counter_value[141]$_SDFF_PN0_`` from chain 6 into chain 7
  after ``counter_value[143]`` (0.9 um)
- replace the three scan flops with ``DFFASRHQNx1_ASAP7_75t_R`` flops named
  as synthesis names the patched RTL's (``...first_stage$_DFF_PN0_``,
  ``...second_stage$_DFF_PN0_``, ``request$_DFFE_PN0P_``), each with a
  ``TIEHIx1`` for its set (and the first stage's D), on the same clock,
  D and QN nets, with RESETN on ``net6002``, the output of ``ahb_reset_n``'s
  input buffer ``input6003``
- legalize the six new cells, 2 sites of padding each side, every other
  cell held: none moved

The always-on chains went from 432 or 433 flops to 432 or 433 again (chain
7 lost the three flops and gained two), 5,905 scan flops in all.

Routing the ECO
---------------

Run 22's record gives trials 1 to 7 on run 21's own build of release 1.2.
In short: the touched nets routed among release 1.2's wires kept 15
markers at neighbouring pins in every round (trials 1 to 5); routing every
signal and clock net again from fresh guides left 0 markers but put the
port skew at 50.3 ps, over its 50 ps goal (trial 6, run 22); keeping the
732 untouched clock nets' wires held the port skew at 46.4 ps but left
``u_trace_domain/_17705_/Y`` at 23.15 fF against 23.04 fF at FF, and a
repair routed among the other wires kept 20 markers (trial 7). Trial 8 ran
the present repair step on trial 7's routed database: it buffered that pin
and routed every signal net again from fresh guides, with 0 markers and no
pin over a limit.

In this run the routing step took the wires off every signal net and the
touched clock nets, routed them from fresh guides with the other 732 clock
nets kept, and left 0 markers after 10 iterations (1,858 s). One pin was
over its capacitance limit on the routed wires. The repair step
(``eco_repair.txt``)::

    pins over a slew or capacitance limit on the routed wires: 1
    round 1: cells added, resized or moved: 1: wire20016 (BUFx2_ASAP7_75t_L)
    nets routed again from fresh guides: 39207
    round 1: markers: 0, unrouted: 0
    round 1: pins over a slew or capacitance limit after the repair: 0
    ECO repaired, routed again, extracted
      slow  setup WNS     18.7 ps  TNS        0.0 ps
      fast  hold  WNS      7.7 ps  TNS        0.0 ps
      worst of limit: slew 0.941, capacitance 0.832, fanout unlimited

The buffer joined the trace domain's region and was legalized alone (0.1
um), every other cell held. The repair step is so exercised to completion
in a release run for the first time.

Frozen figures and goals
------------------------

==================  ======  ======  ==========================================
Figure              Value   Goal    Reason of the goal
==================  ======  ======  ==========================================
cells added         7       8       three clear flops and their tie cells, and
                                    a buffer for each pin over a limit (one)
cells removed       3       3       the three scan flops
cells resized       0       0       no cell of release 1.2 changes
cells moved         0       0       every cell of release 1.2 held
nets rerouted       34,082  39,901  every signal net and the touched clock
                                    nets, routed again from fresh guides
==================  ======  ======  ==========================================

``[frozen]`` kept ports, pins, pin order, outline, placement and clock tree
against release 1.2's routed database, with the three flops' old and new
names as the only exceptions (3 placement and 6 clock-tree changes
allowed). Of the 39,207 nets routed again, sign-off counts 34,082 whose
wires changed.

Assertion paths of the AHB reset
--------------------------------

``make check-reset-paths`` sets ``sta_preset_clear_arcs_enabled`` and times
``ahb_reset_n`` through the synchronizer's clear arcs into the 43 bridge D
pins and 2 gate enables behind net ``ahb_reset``, at each corner on the
ECO's database and the views' parasitics. At the slow corner in this run::

    register D pins                                               43     359.6     190.1     714.1
    clock-gate enables                                             2     320.1     168.7     738.0
    request$_DFFE_PN0P_/RESETN                                      47.2    1091.9     121.5
    PASS register D pins: 43 reached through the clear, latest 359.6 ps, worst slack 714.1 ps
    PASS clock-gate enables: 2 reached through the clear, latest 320.1 ps, worst slack 738.0 ps
    PASS clear at request$_DFFE_PN0P_/RESETN arrives at 47.2 ps, 121.5 ps ahead of the earliest D or enable arrival (168.7 ps at u_ahb_bridge.u_request_address_clock_gate.u_cell/ENA)

At the fast corner the clear leads by 60.9 ps. On release 1.2's routed
database the same report ends with ``FAIL no path from ahb_reset_n`` for
the D pins, the enables and the clear, and with the request flop's clear
delayed by two buffers it fails on the order of arrival;
``make check-reset-paths-fault`` runs both, and both failed as they must in
this run.

Before and after
----------------

The ECO's figures are those of its sign-off in this run unless named
otherwise; the gating, insertion and model figures come from the own
checks.

=================================  ====================  ====================
Figure                             Run 21 (release 1.2)  Run 24 ECO (1.3)
=================================  ====================  ====================
setup slack SS / TT / FF           +12.2 / +170.6 /      +19.3 / +169.6 /
                                   +238.2 ps             +237.3 ps
hold slack SS / TT / FF            +42.3 / +19.6 /       +44.6 / +21.9 /
                                   +5.6 ps               +7.7 ps
port skew, core_clk, SS / TT / FF  46.5 / 36.1 / 30.6    47.6 / 36.9 / 31.3
                                   ps                    ps (goal 50)
clock slew at TT                   42.5 ps               43.7 ps
worst pin capacitance, FF          95.6% of limit        83.2% (19.17 fF)
gating setup SS / hold FF at ENA   +59.2 / +90.7 ps      +53.5 / +89.5 ps
insertion, worst sink              290.4 ps              290.2 ps
IR drop VSS / VDD / VDD_TRACE      2.32 / 1.16 / 0.85%   2.31 / 1.17 / 0.85%
power at the peak                  74.89 mW              74.86 mW
clock tree power                   3.30 mW               3.30 mW
placed cells                       38,441                38,445
cell area                          5,385.8 um2           5,386.1 um2
cells at synthesis                 31,724                31,961 (patched RTL)
model check                        0.0 ps                0.0 ps
=================================  ====================  ====================

Not checked or left open
------------------------

- The clear arcs are timed only by the ECO's own report; sign-off's timing
  leaves them out, as it does by design.
- No bench test puts a core-port transfer in the two edges before the core's
  synchronized reset; the specification's answer rests on reading the RTL.
- Of ten mutants made by hand in the reset logic (run 22), the bench misses
  six that no check at the ports can see; the request flop's clear is
  proved by ``make check-request-clear`` instead.
- Hold at the fast corner stays thin (+7.7 ps), and the VSS drop reads
  2.31% of the supply against 2.4%.
- The floorplan check's utilization row stays pending, as in release 1.2.
