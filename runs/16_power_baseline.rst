Run 16: power baseline of release 1.0
=====================================

This run gives the power of release 1.0 by part of the design and by register
group, before register-level clock gating goes in. Every figure comes from run
14's ``final.odb`` with the flow's ``route.spef``, at the typical corner, in
``func_on``. The script is ``flow/scripts/power_groups.tcl`` (``make
power-groups``). It reads the kit's TT Liberty of every Vt and the SRAMs'
Liberty with their output arcs made combinational, sets the port drivers and
loads of the constraints and no clock, and annotates the simulated activity
of every pin. This is the set-up of the sign-off command's power check. A
clock defined in the session would run the whole network at the clock's
rate, over the simulated activity of the gated trace domain.

Two workloads were used:

* peak. The activity of run 14's sign-off run (bench run ``test=workload``,
  2159.4 to 6605.6 ns).
* isolation. Bench run ``test=isolation`` on run 14's final netlist, counted
  from 1300 to 4500 ns. ``power_isolate`` is high through that whole window,
  and the fill unit keeps learning with the clamps closed. The activity came
  from ``signoff run`` with ``--only power -j 4`` and its own ``--out``
  folder, on a copy of the sign-off configuration whose ``[power]`` table
  names this run and window. The run prints no window of its own, so the
  window was taken from its log (``power_isolate`` falls at cycle 4084).

Reproduce a column with::

    make power-groups POWER_DB=<run 14>/build/flow/final.odb \
      POWER_SPEF=<run 14>/build/flow/route.spef \
      POWER_ACTIVITY=<sign-off out>/activity/activity.tcl \
      POWER_SIGNOFF_MW=80.34 POWER_DIR=<folder>

The script fails when a file or the activity is missing, when fewer than 95%
of the pins are annotated, and when its total is more than 5% off
``POWER_SIGNOFF_MW``. Given 70 mW against the peak workload, it failed with
+14.64%.

Correlation with sign-off
-------------------------

============  ==========  ==========  ===========================
Workload      Script      Sign-off    Pins annotated (script)
============  ==========  ==========  ===========================
peak          80.338 mW   80.338 mW   100% of 161,556
isolation     77.815 mW   77.815 mW   100% of 161,556
============  ==========  ==========  ===========================

The first try read the kit's SRAM Liberty as it stands. It gave 80.25 mW
(-0.12%) with 97.55% of the pins annotated. The 3,940 pins left were the
SRAMs' read data and the logic behind it, which the timer does not annotate
behind a clocked macro output. With the arcs made combinational, as the
sign-off command does, the figures agree to the microwatt, and every part
equals the sign-off split (clock 4.42, sequential 7.06, combinational 6.22,
macro 62.63 mW at peak).

Power by part
-------------

The clock tree holds every cell between a clock port and a register clock
pin (497 buffers, inverters and the trace domain's clock gate, as in the
sign-off split). Registers are the 5,908 scan flops and the lockup latch,
with their internal, clock pin, output and leakage power. The SRAM figure is
the fixed estimate of the specification's sign-off configuration (4.0 mW for
each of the 8 ``fakeram_256x128`` and 2.5 mW for each of the 2
``fakeram_256x64``) plus what their Liberty gives.

==================  ===========  ===========
Part                Peak (mW)    Isolation
==================  ===========  ===========
clock tree          4.422        4.421
registers           7.063        6.786
other logic         6.221        4.048
SRAMs (estimate)    62.633       62.561
total               80.338       77.815
outside the SRAMs   17.706       15.255
==================  ===========  ===========

Isolation saves 2.5 mW, all of it in data activity. The clock tree does not
change, because the trace domain's gate stays open while the clamps are
closed.

Power by register group
-----------------------

Each flop counts in the first group whose names it matches, in the order of
the table. The share is of the register total.

======================================  =====  ==========  =====  ==========
Group                                   Flops  Peak (mW)   Share  Isolation
======================================  =====  ==========  =====  ==========
FTQ store entries (``u_ftq.store``)     2,142  2.366       33.5%  2.352
fill queue entries                      772    0.818       11.6%  0.817
fill engine rows                        500    0.566       8.0%   0.572
event counters                          288    0.317       4.5%   0.317
arbiter write data                      127    0.140       2.0%   0.141
fallback queues                         112    0.179       2.5%   0.167
AHB request and response                108    0.077       1.1%   0.077
target-select base                      94     0.137       1.9%   0.117
redirect capture                        78     0.085       1.2%   0.085
FTQ head registers                      219    0.375       5.3%   0.263
the rest                                1,468  2.001       28.3%  1.877
======================================  =====  ==========  =====  ==========

The AHB group holds the request address, write flag and write data, the
response data and error, and ``ahb_hrdata``. The FTQ head group includes
``head_valid_q``.

Gated share: 2,448 of 5,908 flops (41.4%) sit behind a clock gate, and on
1.0 that gate is the trace domain's. The figure is the same in both
workloads.

Load conditions
---------------

The groups of 8 or more flops that share one load condition were found with
Yosys on the RTL (``proc``, ``flatten``, ``memory_map``, then ``opt_dff``,
grouping flops by clock and enable). The rates come from the peak workload's
activity of run 14, read at the net that feeds the load mux of every flop
of the group in the final netlist, or at the condition's own register. This
analysis was a one-off and is not a script of the repository, so its
figures must be measured again for 1.1.

==========================  =====  ==========================  ==================  ========================================
Group                       Flops  Condition (clock)           Loaded at peak      Net or register read
==========================  =====  ==========================  ==================  ========================================
FTQ store entry 0           126    ``write_valid``, write      50.0% of cycles     ``_15522_`` (``_32300_.Y``)
                                   pointer 0 (core)
FTQ store entries 1 to 16   126    same, pointer 1 to 16       never               the entry's decode net, constant 0
                            each
fill queue entry 0 to 3     193    ``accept``, tail 0 to 3     3.1% each           ``u_trace_domain/_11760_``,
                            each   (trace)                                         ``_12547_``, ``_12782_``, ``_13021_``
fill engine row 0 to 3      128    ``capture_q[i]`` (trace)    12.5% each          ``fill.engine.capture_q[i]``
                            each
fill engine fields          197    ``start_trace`` (trace)     12.5%               ``u_trace_domain/_06622_``
arbiter write data, bank,   138    ``state_q[4]`` (trace)      12.5%               ``fill.engine.state_q[4]``
row
FTQ head registers          218    ``head_free`` (core)        not measured        no single net found
redirect capture            79     ``fetch_hold`` (core)       0.02%               ``_18683_`` (``_20456_.Y``)
fallback queue 1            57     ``~remain1_valid`` (core)   6.9%                ``_06979_`` (``_22670_.Y``)
fallback queue 0            57     hold of ``queue0_q``        not measured        polarity of ``_19047_`` unknown
prediction start, history   47,32  prediction (core)           50.0%               ``_19015_`` (``_20947_.Y``)
target-select base next,    47,31  base load (core)            50.0%               ``u_target_select.access_q``
history
target-select base fields   16     ``access_q`` (core)         50.0%               ``u_target_select.access_q``
builder start, snapshot,    47,32  builder restart (trace)     not measured        polarity not settled
block low                   24
response data and error     33     ``access`` (core)           never               ``_12515_``, constant 0
request write data          32     write data phase (AHB)      never               ``_15413_``, constant 0
request address             10     address phase (AHB)         never               ``_15456_``, constant 1 (low active)
engine confidence           12     confidence load (trace)     12.5%               ``u_trace_domain/_10625_``
engine equal, free, match   12     ``state_q[2]`` (trace)      12.5%               ``fill.engine.state_q[2]``
arbiter sweep row           8      sweep step (trace)          never               sweep done in the window
sweep bank done             8      ``~sweep_done`` (trace)     never               ``u_trace_domain/sweep_done``
fallback sweep row          8      ``~fallback_sweep_done``    never               ``fallback_sweep_done``
event counters              288    event of the counter        see below           ``u_register_file.counter_event[i]``
==========================  =====  ==========================  ==================  ========================================

Flop counts in this table are the RTL's. Synthesis keeps 500 of the 512
row flops. The FTQ store has 17 entries of 126 flops beside the head. In the peak
workload every entry goes straight to the head, so the write pointer stays
at 0 and only entry 0 is written, in every other cycle. The event counters
have no enable in the RTL, since each adds its step in every cycle. Their
events were high in 50.0%, 0, 0, 0.02%, 12.5%, 56.7%, 12.5% and 93.2% of
cycles (``counter_event[0]`` to ``[7]``), and the ninth counter's two-bit
step was nonzero in 29.9%. The AHB groups never load, because the workload
makes no register access.

What was not run
----------------

The load rates of the FTQ head registers, fallback queue 0 and the
builder's start, snapshot and block-low registers were not settled: no net
feeds every flop of the group alone, or its polarity could not be told from
the netlist. The rates above rest on zero-delay simulation, so glitches are
not counted, and the SRAM power is an estimate throughout.
