Run 14: release run 1.0
=======================

``RECORD=1 THREADS=12 make signoff`` in a fresh clone of commit e4bf3a8,
build folder empty, started at 01:15. The flow differs from run 13's in the
clock tree stage (late leaves held to 45 ps after the mean clock arrival)
and in the views stage (timing models written without the output loads),
and its routing stage holds the repair rounds that run 13's record added
(cells at a marker moved apart before their nets are routed again).

**Result: SIGNOFF PASS, and every own check passes.** The router left no
marker after its 13th iteration, so no repair round ran. The whole make
ended at 04:39, 3 h 25 min after it started, with "20 passed, 0 failed":
the flow to the views took 2 h 48 min, the command 17 min 12 s beside the
own checks (25 min), and the mutant proofs 11 min after them.

Fixes tried before the run
--------------------------

Both fixes of commit e4bf3a8 were tried on run 13's databases first.

Port skew. Sign-off holds every register on a port path within 5% of the
period (55.55 ps) of the mean clock arrival at the registers, and in run 13
the latest FTQ head register, which the tree clocks late on purpose,
arrived 55.57 ps after it. On run 13's databases the late registers'
offsets at the tree stage (placement estimates) and after routing
(sign-off's extraction) differed by -5.4 to +5.3 ps, and at the tree stage
they already spread from 30 to 56.4 ps over the 50 late leaves. The tree
stage now measures each late leaf against the mean arrival at both corners,
with the constraints' own measurement, and takes the last late buffer off
every leaf whose registers arrive more than CTS_LATE_LIMIT_PS (45 ps) after
it, until none does. On run 13's scan database two passes took 14 of the
100 late buffers off and left 44.9 ps as the latest
(``cts_late_clocks.txt``). The timing after the tree's repair was as in run
13 (setup -0.1 ps at the slow corner, hold +15.0 ps at the fast one).

Timing model outputs. In the model check's block and model sessions at the
slow corner the path to ``ahb_hrdata[8]`` had the same required time,
1,212.2 ps, and the arrival was 233.3 ps on the block and 267.1 ps on the
model. Timed on the block with the port's load swept, the arrival was
198.9, 202.5, 217.5 and 236.1 ps at 0, 1.44, 5.76 and 11.52 fF, while the
model's arc read 236.9, 251.9 and 270.5 ps at 1.44, 5.76 and 11.52 fF: the
same slope, 34 ps higher. The installed ``write_timing_model`` builds an
output's table from the arrival at the output plus the driver's delay at
each load, less the driver's delay at the load that it sees. The arrival
still carried the 10 fF that the constraints set, although the views stage
had then set the load to zero (a timing update forced after that changed
nothing), while the subtracted delay was taken at zero. The views stage now
records the constraints' ``set_load`` commands without applying them while
it writes the models, and applies them afterwards for its own figures. On
run 13's database the slow ``func_on`` arc of ``ahb_hrdata[8]`` then read
202.5 ps at 1.44 fF.

Flow
----

============================  ==============================================
Stage                         Result
============================  ==============================================
synthesis                     40,376 cells and 10 SRAMs; 115 s
floorplan                     utilization 0.5383 in the fixed outline; 28 s
power grid                    110 s
placement                     880 s
scan                          12 chains, 5,908 flops; 178 s
clock tree                    14 of 100 late buffers taken off, latest late
                              leaf 44.9 ps after the mean; setup -0.1 ps
                              at SS and hold +15.0 ps at FF after repair;
                              590 s
global route                  no overflow; setup -51.3 ps before repair,
                              +23.3 ps after (63 ps margin); 1,447 slew
                              buffers in 637 nets, 377 cells resized, 40
                              buffers, 167 hold buffers; hold +14.4 ps at
                              FF
detailed route                0 markers at the 13th iteration (20,709,
                              4,175, 3,890, 564, 242, 203, 202, 162, 145,
                              55, 8, 2, 2, 0); no antenna violation; the
                              routing stage took 6,390 s
extracted, route.odb          setup +1.6 ps at SS, hold +8.2 ps at FF
threshold-voltage swaps       2 cells in round 1 (``AOI21x1`` to SLVT),
                              none after: +13.6 ps setup at SS, hold
                              +8.2 ps; 951 s for three rounds
finish                        443,175 instances in the database and in the
                              stream; 171 s
views                         design views 44 s, resolved SDC 82 to 89 s a
                              mode, models 49 to 65 s a mode and corner
============================  ==============================================

The run followed run 13 up to the clock tree stage (same database sizes up
to ``scan.odb``), and its tree equals the trial on run 13's scan database
line for line (``cts_late_clocks.txt``, ``cts_timing.txt``).

Sign-off
--------

The command ran in the background beside the own checks with
``--record``, which wrote ``runs/signoff.csv``::

    PASS  slack        54 of 54 items passed, 384 s
    PASS  clocks       24 of 24 items passed, 779 s
    PASS  ir           3 of 3 items passed, 1015 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS next_fetch_predictor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port skew at SS is now ``u_ftq.head_target1_q[37]`` at 301.0 ps
against a mean of 254.7 ps, 46.3 ps of the 55.55 ps allowed.

==================  ===========================  ===========================
Check               Run 11                       Run 14
==================  ===========================  ===========================
setup, SS           +11.4 ps                     +13.6 ps
hold, FF            +5.4 ps                      +8.2 ps
output setup, SS    \-                           +126.1 ps
                                                 (``fetch_history[10]``)
port skew, SS       55.3 ps                      46.3 ps (limit 55.55)
port skew, TT, FF   \-                           34.6 ps, 28.4 ps
IR drop, VSS        1.95%                        1.94%
IR drop, VDD        1.01%                        1.01%
IR drop, VDD_TRACE  0.91%                        0.89%
power               80.4 mW                      80.3 mW
mutants             28 of 30, 19 of 20           28 of 30, 19 of 20
coverage            98.4% lines, 98.8% branches  98.4% lines, 98.8% branches
die                 \-                           35,233 um2, 1.9645:1
==================  ===========================  ===========================

The drc check ran the deck on 76 of the die's 378 windows and left 87,444
markers of 16 rules that stock blocks also break unjudged, as the command
does for every block of this kit.

Own checks
----------

Every own check passed, and each caught its planted fault: floorplan
(53.9%, pins on their sides, 5,908 scan flops), outline (1.997:1, 56.4%),
SLVT (1.0% of functional cells, 474 of 46,129), insertion (305.4 ps worst of
5,831 sinks, late arrival 327.2 ps), control-x, power-cycle (278 resume
cycles, no unknown output in 3,443 core cycles) and scan-shift (12 chains,
trace domain on, off and on again).

The model check passes, every port within 3 ps at both corners::

    group          check  corner    block    model difference  worst_port
    ahb_outputs    setup  slow      946.6    947.6      1.4  ahb_hrdata[13]
    fetch_outputs  setup  slow      151.3    151.8      2.4  fetch_history[4]
    fetch_ready    setup  slow       87.2     87.2      0.0
    redirect       hold   slow       61.8     61.8      0.0
    ahb_outputs    setup  fast     1060.5   1061.5      1.4  ahb_hrdata[13]
    fetch_outputs  setup  fast      404.6    405.2      2.3  fetch_history[4]
    PASS: every port within 3 ps

Every input arc equals the block's. The outputs now read up to 2.4 ps more
slack on the model than on the block, against 34 ps less in run 13. The
cause of what remains was not analysed; it lies within the check's 3 ps
tolerance. Output hold is not compared, since the models carry one
clock-to-output arc per output, from its longest path.

``make -j2 formal-mutants`` after the own checks, 11 min 11 s: every proof
held (fill_s22 in 295 s, fill_s99 429, arbiter_s9 1, bank_pair 81,
select_s9 3, engine_s9 40) and every fault copy gave a counterexample (in
1 to 251 s).

Global-route correlation
------------------------

``flow/scripts/route_correlation.tcl`` on this run's ``route.odb`` (3
threads, beside the threshold-voltage swaps) and
``flow/scripts/route_correlation.py`` on its tables. Offset is extracted
minus global-route slack, in ps:

=============================  =====  ======  ======  ======  =========
Endpoints                      Count  Mean    SD      Worst   95% above
=============================  =====  ======  ======  ======  =========
all, setup, slow               200    -38.0   17.7    -75.4   -63.3
access-cycle hit registers     71     -51.1   14.4    -75.4   -73.7
FTQ store                      103    -34.7   13.1    -55.0   -54.3
FTQ head and pointers          26     -15.0   11.9    -50.1   -45.0
all, hold, fast                200    -2.2    2.5     -13.1   -7.1
=============================  =====  ======  ======  ======  =========

The worst extracted endpoint, ``u_trace_domain/hit_next_low[23]``, read
+74.2 ps on global routes and +1.6 ps extracted. No net lacked a global
route in this session. The 95% figure equals the 63 ps margin, as in run
11 (-62.8 ps); run 13's repaired database (-72.1 ps) was the exception.

Record check
------------

The run wrote ``runs/signoff.csv`` with ``--record``, so its own record
check had nothing to compare. The command was therefore run once more on
this run's build folder from a checkout of commit 7de1e65, which holds
that file (``signoff run signoff/next_fetch_predictor.toml -j 12 -D
flow=...``, 19 min 26 s)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS next_fetch_predictor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
--

``.ci/run`` in a fresh clone of commit e4bf3a8 with an empty HOME and
``THREADS=3``, beside this run's placement and clock tree stages: 5 passed,
0 failed, 1,012 s. At commit 7de1e65, beside the command's second run (12
threads): 5 passed, 0 failed, 1,080 s.

Not checked or left open
------------------------

* The views stage's own figures (``views_slow.txt``, ``views_fast.txt``)
  read -5.1 ps of hold, timed without the input driving cells, which the
  models leave out. A session on the final database with the fast SPEF and
  the func_on constraints, driving cells left out, put it at the scan input
  of ``u_trace_domain/fill.builder.next_address1_q[28]`` behind
  ``scan_trace_in[0]`` (run 11: -4.6 ps behind ``scan_trace_in[1]``).
  Sign-off, with ``BUFx2_ASAP7_75t_R`` on every input, gives +8.2 ps at FF.
* The proof of the sweep mutant over the whole trace domain stays
  undecided (run 12); it was not run again.
