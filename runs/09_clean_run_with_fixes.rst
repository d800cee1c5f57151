Run 09: the flow with every fix, to GDS and through sign-off
===========================================================

The flow from RTL to the hand-off views in a fresh clone of commit d911ff8
(``RECORD=1 THREADS=8 make signoff``), then ``signoff run`` whole and the
project's own checks on its database. The clean run stopped at the
repair stage after routing: the resizer had sized one cell up although only
threshold-voltage swaps were asked for, and the stage's own check refused
the database. With that stage fixed (597f07f) the same clone went on from
the routed database (``make views``); the command and the own checks then
ran side by side rather than one after the other, to fit the session.

Flow
----

============================  ==========================================
Stage                         Result
============================  ==========================================
synthesis                     40,376 cells and 10 SRAMs, 4,980 um2 of
                              cells; 7 flops and 781 cells fewer than the
                              same synthesis without -nordff
floorplan                     core 258.77 x 129.6 um (1.997:1), 53.8%;
                              PD_TRACE 197.9 x 111.8 um, its rows at 31.7%
placement                     setup -13.5 ps, 56.1% with taps
clock tree                    -19.0 ps after repair; worst insertion 321.6
                              ps; 218 FTQ head registers on 45 late leaves
global route                  no overflow; +0.8 ps after repair
detailed route                19,805 markers at the first iteration (run
                              06: 26,205), none after 10; 8,884 s in all
                              for the stage; -69.0 ps extracted
threshold-voltage swaps       29 cells; -15.8 ps, TNS -0.04 ns
finish                        445,772 instances, GDS checked against the
                              database
============================  ==========================================

Sign-off
--------

``signoff run`` whole (``--record``, figures in ``runs/signoff.csv``):
22 checks pass, among them bench, coverage, mutants, gatesim, equiv, rtl
(no random difference), structure, crossings, placement, macros, grid,
routing, LVS, power (80.4 mW), clocks, constrained, exceptions, sdc and
goals. The verdict was FAIL only because five rows of the pending list
from run 07 no longer had anything under them (rtl, both DRC rules, the
scan inputs' budget and the shift feedthrough); those rows are now gone.
A second ``signoff run`` on the same database with the new pending list
(commit 563b49a) ended SIGNOFF OPEN: 26 checks pass, record among them,
and slack, electrical and ir stay open on their pending rows.

=================  =====================  ==================================
Check              Run 07                 Run 09
=================  =====================  ==================================
setup, SS          -85.9 ps, 262          -15.8 ps, 14 endpoints, -0.075 ns
                   endpoints, -4.6 ns     (way compare, start_tag into
                                          hit_next_low; fetch_ready into
                                          the FTQ read pointer, -15.3 ps)
hold, FF           +4.8 ps                -5.9 ps, one endpoint
                                          (scan_trace_in[1] into an SI pin)
shift output       -258 ps                met
setup
slew at SS         726 pins, worst        29 pins, worst 0.340 ns
                   0.441 ns
port buffers       12 scan outputs        12 scan outputs without one
                   without one
IR drop, VSS       2.59%                  2.68% at (28.6, 131.2) um
DRC                207 markers            none judged
rtl                146 differences        none
=================  =====================  ==================================

Own checks
----------

Every check passes and fails on its planted fault: floorplan (40,386
cells, 5,908 scan flops), outline (1.997:1, 56.0%), SLVT (1.1% of
functional cells), insertion (303.9 ps worst of 5,831 sinks on extracted
wires), control-x, power-cycle (resume 278 cycles on the final netlist),
scan-shift (12 chains, trace domain on, off and on again) and bumps.

What is left
------------

The way-compare paths and fetch_ready into the FTQ read pointer, which
is not among the late-clocked registers, are the worst setup paths now; the flow's timer read
+0.8 ps at global route and -69.0 ps once routed and extracted, so the
repair at global route needs a margin for detailed routing. The VSS drop
peaks at the north edge among the fetch-port buffers, where the pins
crowd the north-west corner. Slew is repaired only at global route. The
mutant run left two survivors (a constant bit of the sweep's write data,
and way_valid_q[1] stuck at 1 in the row match) that the bench does not
catch yet.
