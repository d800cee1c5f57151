Run 22: release run of 1.3, the AHB reset ECO
==============================================

``RECORD=1 THREADS=10 make signoff`` in a fresh clone of commit 37b65d1,
build folder empty, started at 06:11 UTC on 2026-12-23. It builds release
1.2 and signs it off, makes the ECO on that build's routed database and
signs it off with ``signoff/next_fetch_predictor_eco.toml``, and runs the
own checks on both. An earlier start of this run (05:07, commit d8a04ae,
moved to 7f339e9 at 05:51 while its base flow routed) was killed by the
kernel for memory in release 1.2's routing, beside an ECO trial, and the
run was started again in a new clone.

**Result: release 1.2 SIGNOFF PASS; the ECO SIGNOFF OPEN.** The commands
ended::

    SIGNOFF PASS next_fetch_predictor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN next_fetch_predictor_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The ECO's only open item is its port skew goal, 50.3 ps at SS from
``u_ftq.head_target1_q[6]$_DFFE_PP_`` against 50 ps (limit 55.55 ps, met),
pending. Every own check of release 1.2 passed and caught its fault, the
mutant proofs included. On the ECO, the flow reached its views, and the
floorplan and chain checks, outline, SLVT, insertion, gates, model,
control-x, power-cycle, scan-shift, cell-model, reset-path and request-clear
checks passed and caught their faults. The ECO's mutant proofs on the
patched RTL held and caught every fault. The sign-off script ended with
"51 passed, 0 failed" at 08:43. With ``RECORD=1`` the command wrote the ECO's rows of
``runs/signoff.csv`` for the first time (its record check is not
applicable in this run). The reset-path report of this run equals trial 6's
line for line.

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

The steps were first run on run 21's own build of release 1.2 at
``THREADS=10``. Routing took seven trials.

=====  ===========================================================  ==========================================
Trial  Routing                                                      Outcome
=====  ===========================================================  ==========================================
1      the 22 touched nets' wires off, release 1.2's guides, the    15 markers from the 3rd to the 32nd
       flow's own marker repair                                     iteration; the repair moved 204 cells
                                                                    (stopped)
2      as 1, then rounds that take the marked nets' wires off       the same 15 markers at the same places
                                                                    in every round
3      new cells with 2 sites of padding, then every wire within    the same 15 markers
       1.5 um of a marker off
4      a global route of the touched nets (the database's guides    68, then the same 15 markers; a second
       covered only the old pins, and the incremental router of     round with 396 nets ripped left them too
       a new session had routed none of them), then rounds
5      as 4, then the cells at the markers moved 6 sites            5 cells moved (0.3 um at most), the same
                                                                    15 markers
6      every signal and clock net's wires off, a global route of    0 markers after 10 iterations; sign-off:
       all 39,901 nets, 32 iterations                               SIGNOFF FAIL on the port skew goal
                                                                    (50.3 ps) and the missing record rows
7      every signal net's and the touched clock nets' wires off,    0 markers after 10 iterations; sign-off:
       the other 732 clock nets kept                                ``u_trace_domain/_17705_/Y`` 23.15 fF
                                                                    against 23.04 fF at FF; a repair that
                                                                    buffered it and routed its nets among the
                                                                    other wires kept 20 markers for 32
                                                                    iterations
=====  ===========================================================  ==========================================

The markers of trials 1 to 5 stood at pins of cells beside the touched
nets: the SE and SI pins of ``u_ahb_bridge.state[0]$_DFFE_PP_`` (the scan
enable net, routed again because three of its pins went, against the SI
net ``net6315``), the A1 and A2 pins of the OAI22 ``_16043_`` beside the flop
moved into chain 7, and the AHB clock root net beside the register leaf
buffer ``clkbuf_2_3__f_ahb_clk_regs``. ``drt::check_drc`` on release 1.2's
routed database reports no marker in either area. The release run routes as
trial 6 does. Its port skew, 4 ps over release 1.2's at SS from
``u_ftq.head_target1_q[6]$_DFFE_PP_``, stays below the limit of 55.55 ps and
above the goal of 50 ps, and is the pending row of this release. The
repair step after routing buffers only pins over a limit; it found none on
trial 6, and its rerouting among the other wires did not converge on trial 7,
so it is untested to completion.

Frozen figures and goals
------------------------

==================  ======  ======  ==========================================
Figure              Value   Goal    Reason of the goal
==================  ======  ======  ==========================================
cells added         6       8       three clear flops and their tie cells, and
                                    a buffer for each pin over a limit (none)
cells removed       3       3       the three scan flops
cells resized       0       0       no cell of release 1.2 changes
cells moved         0       0       every cell of release 1.2 held
nets rerouted       30,858  39,901  every net routed again from fresh guides
==================  ======  ======  ==========================================

``[frozen]`` kept ports, pins, pin order, outline, placement and clock tree
against release 1.2's routed database, with the three flops' old and new
names as the only exceptions (3 placement and 6 clock-tree changes allowed).
Of the 39,941 nets routed again, sign-off counts 30,858 whose wires changed.

Assertion paths of the AHB reset
--------------------------------

``make check-reset-paths`` sets ``sta_preset_clear_arcs_enabled`` and times
``ahb_reset_n`` through the synchronizer's clear arcs into the 43 bridge D
pins and 2 gate enables behind net ``ahb_reset``, at each corner on the
ECO's database and the views' parasitics. At the slow corner in this run::

    register D pins                                               43     362.4     191.3     711.3
    clock-gate enables                                             2     322.6     171.2     734.9
    request$_DFFE_PN0P_/RESETN                                      47.3    1091.8     123.9
    PASS register D pins: 43 reached through the clear, latest 362.4 ps, worst slack 711.3 ps
    PASS clock-gate enables: 2 reached through the clear, latest 322.6 ps, worst slack 734.9 ps
    PASS clear at request$_DFFE_PN0P_/RESETN arrives at 47.3 ps, 123.9 ps ahead of the earliest D or enable arrival (171.2 ps at u_ahb_bridge.u_request_address_clock_gate.u_cell/ENA)
    reset paths: passed

On release 1.2's routed database the same report ends with ``FAIL no path
from ahb_reset_n`` for the D pins, the enables and the clear (three
failures), and with the request flop's clear delayed by two buffers it fails
with "the clear at request$_DFFE_PN0P_/RESETN arrives ... after ahb_reset_n
reaches ... through the synchronizer"; ``make check-reset-paths-fault`` runs
both.

Before and after
----------------

Release 1.2's own sign-off in this run gave the same figures as run 21
(SIGNOFF PASS, setup +12.2 ps, hold +5.6 ps, power 74.89 mW). The ECO's
figures are those of its sign-off in this run unless named otherwise; the
gating, insertion and model figures come from the own checks.

=================================  ====================  ====================
Figure                             Run 21 (release 1.2)  Run 22 ECO (1.3)
=================================  ====================  ====================
setup slack SS / TT / FF           +12.2 / +170.6 /      +16.7 / +172.3 /
                                   +238.2 ps             +239.7 ps
hold slack SS / TT / FF            +42.3 / +19.6 /       +37.8 / +17.4 /
                                   +5.6 ps               +6.4 ps
port skew, core_clk, SS / TT / FF  46.5 / 36.1 / 30.6    **50.3** / 40.0 /
                                   ps                    34.4 ps (goal 50)
clock slew at TT                   42.5 ps               38.6 ps
worst pin capacitance, FF          95.6% of limit        97.5% (22.46 fF)
gating setup SS / hold FF at ENA   +59.2 / +90.7 ps      +55.5 / +91.7 ps
insertion, worst sink              290.4 ps              289.6 ps
IR drop VSS / VDD / VDD_TRACE      2.32 / 1.16 / 0.85%   2.31 / 1.14 / 0.85%
power at the peak                  74.89 mW              74.87 mW
clock tree power                   3.30 mW               3.29 mW
placed cells                       38,441                38,444
cell area                          5,385.8 um2           5,386.0 um2
cells at synthesis                 31,724                31,961 (patched RTL)
model check                        0.0 ps                0.0 ps
=================================  ====================  ====================

Not checked or left open
------------------------

- The ECO's port skew goal (pending, above). A third attempt, a full reroute
  of the signal nets after buffering the marginal pin with the clock nets
  kept, was not made for lack of time.
- The repair step's rerouting among the other wires left 20 markers on trial
  7 and did not run to completion in this release (no pin was over a limit).
- The clear arcs are timed only by the ECO's own report; sign-off's timing
  leaves them out, as it does by design.
- No bench test puts a core-port transfer in the two edges before the core's
  synchronized reset; the specification's answer rests on reading the RTL.
