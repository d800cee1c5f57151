Run 11: one clean make signoff, then SIGNOFF PASS
=================================================

``RECORD=1 THREADS=12 make signoff`` in a fresh clone of commit b9253ef:
every stage from RTL to the hand-off views, the whole ``signoff`` run, and
the project's own checks, in one uninterrupted make. The flow carries the
fixes that the trials of run 10 chose: the SDC read again once parasitics
are in, a 40 ps setup margin at global route, the test controls freed from
case analysis around slew repair, port buffers on the scan outputs, the
north pins east of the fallback banks, and three rounds of
threshold-voltage swaps after routing with SLVT allowed.

Flow
----

============================  ==============================================
Stage                         Result
============================  ==============================================
synthesis                     40,376 cells and 10 SRAMs (as run 09)
floorplan                     core 258.77 x 129.6 um (1.997:1), 53.8%;
                              PD_TRACE 197.9 x 111.8 um
placement                     setup +2.0 ps (run 09: -13.5), hold +15.0 ps;
                              1,144 s
clock tree                    -0.1 ps after repair (run 09: -19.0); worst
                              insertion 326.6 ps; 218 FTQ head registers
                              on 50 late leaves
global route                  no overflow; -48.9 ps before repair, +22.6 ps
                              after (40 ps margin, 685 endpoints); 1,421
                              slew buffers, 203 hold buffers
detailed route                20,535 markers at the first iteration, none
                              at the last; -36.8 ps extracted (run 09:
                              -69.0); 7,703 s for the stage
threshold-voltage swaps       11, 2 and 0 cells in three rounds, all to
                              SLVT twins: -36.8, -4.7, then +11.4 ps; hold
                              +5.4 ps at FF
finish and views              443,313 instances, GDS checked against the
                              database
============================  ==============================================

Sign-off
--------

The command, run by ``make signoff`` with the pending list of run 09,
passed every check but failed all five pending rows with "nothing fails
under the pending row": setup, hold, slew and port buffers, and the VSS
drop were all met. The verdict was SIGNOFF FAIL for that reason alone, and the make ended
with "15 passed, 2 failed": the command and the power-cycle check below.
The rows were removed (commit f9812a8) and the command was run again on
the same database, with runs/signoff.csv as the first run wrote it::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS next_fetch_predictor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================  ========================  ==============================
Check              Run 09                    Run 11
=================  ========================  ==============================
setup, SS          -15.8 ps, 14 endpoints    +11.4 ps
hold, FF           -5.9 ps, one endpoint     +5.4 ps
slew               29 pins over at SS        none at any corner
port buffers       12 scan outputs without   every port buffered
IR drop, VSS       2.68%                     1.95%
IR drop, VDD       1.60%                     1.01%
IR drop, VDD_TRACE 0.89%                     0.91%
power              80.4 mW                   80.4 mW
mutants            28 of 30, 17 of 20        28 of 30, 19 of 20
=================  ========================  ==============================

Lines from the first command run::

    FAIL  slack        54 of 57 items passed, 600 s
    FAIL  ir           3 of 4 items passed, 1229 s
    slack pending/setup/func_on/SS fail nothing fails under the pending row
    SIGNOFF FAIL next_fetch_predictor (not signed off): 25 passed; failed: ir, slack, electrical

Own checks
----------

In the make run, 13 of the 14 own checks passed, each beside its planted
fault: floorplan (53.9%, 616 pins on their sides, 5,908 scan flops),
outline (1.997:1, 56.3%), SLVT (1.1% of functional cells, 499 of 46,152),
insertion (314.6 ps worst of 5,831 sinks on extracted wires, late arrival
337.0 ps), control-x and scan-shift (12 chains, trace domain on, off and
on again).

check-power-cycle failed: 19 cycles with unknown fetch outputs while the
trace domain was off. Global-route repair had swapped the two inputs of
one isolation clamp (``u_isolation_clamp.bit_clamp[3]``, sized up to
AND2x6), so that the trace data came in on pin B and the clamp enable on
pin A. The check forced pin A of every clamp unknown, which here was the
enable, and the unknown passed the clamp::

    MONITOR FAIL 19 cycles with an unknown block output, first at cycle 1104: fetch_source ...

The design isolates correctly: the trace data reaches the clamp's B input
and the enable its A input. The check now finds, for each clamp, the input
that the trace domain drives through buffers, and stops if there is not
exactly one (commit ca2ff86). Rerun on the same netlist:

    PASS check-power-cycle: resume_cycles 278 (limit 300, RTL 278), 194 cycles off, no unknown output in 3443 core and 1720 AHB cycles
    PASS check-power-cycle-fault: the check failed on the planted fault (an unknown output while off, clamp of bit 3 held open)

The planted fault ties the enable that the check found, on the swapped
clamp itself.
The scan-shift check, which reads the same clamp list, passed again with
the new query, and so did its planted fault.

What is left
------------

Three mutants survive in the bench (a bit written by the sweep under a
cleared valid bit, a window-valid flag that every queued trace already
has, and a reload of the fill engine's copy of an entry that cannot change
while in use). They change no block output in simulation, but no proof
was run for them. The timing, power and drop figures of paths and rails
that touch the SRAMs are estimates, since the fakeram macros have
typical-only timing views and no power model. The DRC deck ran on 76 of the
die's 378 windows, as the command draws them.
