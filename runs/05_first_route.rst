Run 05: first pass through scan, clock tree and global routing
==============================================================

``make route`` at commit 9301a78, eight threads: the fallback banks upright
in the north-west corner, SLVT clock buffers, then scan stitching, the clock
tree with its repair, and routing. The run stopped in global routing.

Placement and scan
------------------

Placement met setup and hold with ideal clocks (``place_timing_steps.txt``)::

    global placement     setup WNS  -1037.3 ps  TNS  -854812.8 ps (slow)  hold WNS      3.7 ps (fast)
    repair_design        setup WNS   -530.3 ps  TNS  -196356.2 ps (slow)  hold WNS      2.6 ps (fast)
    repair_timing setup  setup WNS     -1.4 ps  TNS       -4.9 ps (slow)  hold WNS      2.6 ps (fast)
    hold and slew        setup WNS      1.2 ps  TNS        0.0 ps (slow)  hold WNS     14.6 ps (fast)

Scan stitching built eight always-on chains of 433 and 434 flops (one
lockup latch where chain 6 passes to ``ahb_clk``) and four trace chains of
612 and 613 flops, each out through its RTL clamp (``scan_chains.txt``).

Clock tree
----------

With SLVT buffers the worst sink, an SRAM clock pin, is at 333.2 ps at the
slow corner, where the LVT tree of the last session reached 356.7 ps. The
gated trace branch came out 49 ps after the always-on tree, and two delay
buffers at the always-on root balanced it (``cts_insertion.txt``)::

    clock     corner sinks       count   min ps  mean ps   max ps   late ps
    core_clk  slow   aon_regs     3378    265.3    273.6    288.8     308.4
    core_clk  slow   srams          10    288.2    309.5    333.2     356.7
    core_clk  slow   trace_regs   2450    258.9    283.5    329.3     353.5
    worst insertion delay at the slow corner: 333.2 ps (limit 350 ps)

The delay of a sink is the mean of its early and late arrivals; the late
column carries the 5% derate. Repair after the tree (``cts_timing.txt``)::

    after the tree
    slow  setup WNS    -63.3 ps  TNS    -8135.6 ps
    fast  hold  WNS    -21.1 ps  TNS     -530.6 ps
    after repair and legalization
    slow  setup WNS      0.1 ps  TNS        0.0 ps
    fast  hold  WNS     15.0 ps  TNS        0.0 ps

Repair added 812 hold buffers.

Global routing
--------------

Pin access found an access point for every SRAM pin (``macroNoAp = 0``),
so the upright fallback banks cured the ``DRT-0073`` stop of the last
session. Global routing then ran all 30 congestion iterations, about an hour,
and stopped with ``GRT-0116``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              607514        219846           36.19%             1 /  0 /  6
    M4              600930        221465           36.85%             1 /  0 / 17
    M5              707045        180410           25.52%             1 /  1 /  2
    M6              565943        172891           30.55%             2 /  0 / 45
    M7              646388         32071            4.96%             0 /  0 /  0
    Total          3901361       1117901           28.65%             5 /  1 / 70

A second global route of the same database, three iterations and
``-allow_congestion``, showed where: 204 of its 210 overflow units lay
between x = 100 and 160 um, most at the top of the trace bank row
(y = 80 to 100 um, where the hit register and the way select sit) and in
the channel of way 1, all on the horizontal layers. M7 carried 3% and M5
19%. Every layer had lost 25 to 32% of its tracks to the reserve of 0.25
and to the power straps, which take much of M6.

Fix
---

The horizontal layers now keep more of their tracks for global routing
(M2 and M4 0.15, M6 0.10; the vertical layers stay at 0.25). The run also
showed that the always-on scan outputs are unknown in functional mode,
because seven of the eight chains end on flops without a reset; the RTL now
holds every scan output low while ``test_mode`` is low (the next run).
