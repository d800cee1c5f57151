Run 15: second clean run of release 1.0
=======================================

``THREADS=12 make signoff`` in a fresh clone of commit 8a46ae1 on a second
machine of the same image, build folder empty, from 05:23 to 07:09 UTC on
2026-12-22 (1 h 46 min). After the release commit e4bf3a8, commit 8a46ae1
changes only documents and ``runs/signoff.csv``, so its flow inputs equal
those of release 1.0 (run 14).

**Result: SIGNOFF PASS, and every own check passes.** The make ended with
"20 passed, 0 failed", and the command with::

    SIGNOFF PASS next_fetch_predictor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone holds run 14's ``runs/signoff.csv``, so the record check ran in
the same command, and all 22 of its figures lay within 2% of run 14's.

Flow
----

The run matched run 14 up to global routing, which left no overflow, setup
-51.3 ps before repair and +23.3 ps after, and hold +14.4 ps at FF. The
detailed router then took another course at the same thread count:

======  ================================================================
Run     Router markers, iteration by iteration
======  ================================================================
14      20,709, 4,175, 3,890, 564, 242, 203, 202, 162, 145, 55, 8, 2, 2, 0
15      20,685, 4,217, 4,001, 697, 288, 136, 115, 106, 82, 22, 1, 1, 0
======  ================================================================

Both runs reached no marker, this one an iteration sooner, so no repair
round ran. On the extraction the setup slack at SS was +3.3 ps before the
threshold-voltage swaps (run 14 +1.6 ps), and one cell was swapped (run 14
two).

Sign-off
--------

=============================  ===================  ===================
Figure                         Run 14               Run 15
=============================  ===================  ===================
setup, SS                      +13.6 ps             +11.5 ps
hold, FF                       +8.2 ps              +8.4 ps
port skew, SS                  46.3 ps              45.8 ps
SLVT cells                     474 of 46,129        473 of 46,129
DRC markers of stock rules     87,444               87,421
insertion, IR drop, power,     see run 14's record  equal to run 14's
mutants, coverage, bench
=============================  ===================  ===================

The detailed router's result, and with it the final setup slack, is not
repeated exactly between machines at a fixed thread count. Here the two
runs differ by about 2 ps of setup at SS. Release 1.0 keeps the figures of
its own run, run 14, and this run confirms its sign-off.

The worst setup path of this run starts at
``u_trace_domain/select.start_tag[1]``, runs through about 250 ps of wire
and slew buffers (``load_slew17076``, ``wire17075``, ``wire17074``,
``load_slew17032``, ``wire17031``) to the tag compare, and ends at
``u_trace_domain/hit_next_low[16]`` with 11.5 ps of slack. Run 14's worst
path takes the same buffers from the same register to
``hit_next_low[17]`` (13.6 ps).

Start tag path
--------------

The registered start tag (``start_tag_q`` in the trace domain, named
``select.start_tag`` in the netlist) feeds the tag compare of all four
ways, and each way compares the row of one of its two banks. It was traced
on run 14's ``eco.odb`` (the database after the threshold-voltage swaps,
which ``final.odb`` only fills), timed on the routing stage's extraction as
the swap stage times it (setup +13.6 ps at SS, hold +8.2 ps at FF, as in
run 14). The 16 register bits sit together at x
64.4 to 76.7 um, y 89.0 to 94.1 um, just above bank 0's left end. Every
way's compare cells lie in the band between the bank row's top edge (y
86.2 um) and y 94 um:

====  =====  ===================  =================  ==================
Way   Banks  Compare cells, x um  Channel beside, x  From the register
====  =====  ===================  =================  ==================
0     0, 1   90.2 to 105.1        81.8 to 93.9       14 to 41 um
1     2, 3   135.0 to 143.7       131.3 to 143.3     58 to 79 um
2     4, 5   152.9 to 159.3       180.8 to 192.8     76 to 95 um
3     6, 7   220.3 to 226.6       230.2 to 242.2     144 to 162 um
====  =====  ===================  =================  ==================

Each bit reaches 4 to 8 compare pins spread over all four ways. Lengths
are the routed wire of the bit's whole repeater tree, and slacks are the
worst path through the bit at SS (in every case an end in ``hit_next_low``
or ``hit_next_history``) and the worst path into it:

===  ==========  ============  ============  ===========  ===========
Bit  Register,   Routed wire   Wire buffers  Slack out    Slack in
     x, y (um)   (um)                        (ps)         (ps)
===  ==========  ============  ============  ===========  ===========
0    65.3, 90.6  226.3         1             104.4        217.9
1    66.2, 89.0  348.5         5             13.6         220.9
2    65.4, 89.8  172.2         2             169.0        258.6
3    65.2, 90.9  218.2         4             122.2        248.8
4    65.3, 90.3  168.0         2             182.9        256.8
5    65.9, 89.5  324.7         4             31.8         253.6
6    65.9, 90.0  200.3         3             133.5        260.1
7    68.6, 90.0  184.1         2             167.6        256.3
8    65.2, 91.1  255.5         3             47.3         261.8
9    64.4, 90.0  321.5         4             89.8         238.2
10   70.7, 92.7  222.5         3             74.9         273.7
11   72.8, 93.3  232.2         3             120.9        274.3
12   64.9, 93.0  231.0         2             158.6        272.6
13   70.0, 93.0  245.8         3             102.8        270.9
14   68.4, 94.1  328.3         3             52.2         271.7
15   76.7, 92.7  208.7         3             75.5         288.5
===  ==========  ============  ============  ===========  ===========

The 47 wire buffers are the resizer's ``load_slew`` and ``wire`` buffers.
Each bit also carries one inverter, because the scan flop has only an
inverted output (QN), and bits 0, 1, 2, 5, 12 and 14 one or two more
buffers. Bit 1 is the last register of a trace scan chain, and its length
includes a 90.4 um branch to the isolation clamp of ``scan_trace_out[1]``
at x 8.2 um. Its tree runs out to way 3, where the inverter sits (x 221.1 um),
and from there back through ``load_slew17032`` and ``wire17031`` to ways 2
and 1. The compare input of way 2 (x 156.6 um) therefore sees the tag
307 ps after the register's output switches (402.2 to 709.3 ps). Bits 5
and 14 take the same detour through an inverter at way 3.

A copy of the register for each way, placed among that way's compare
cells, would drive a net at most 15 um long (way 0) and 6 to 9 um for the
other ways, against 40 to 100 um between the wire buffers now. None of the
wire buffers, nor the detour through way 3, would then be needed. The
distance moves to the copies' inputs instead. The input mux sits beside
the present register (x 63.8 to 75.8 um), and the worst path into a bit
has 218 to 289 ps of slack. Bit 1's tree spends about 200 ps on the 155 um
out to way 3 (402.2 to 604.3 ps), so, as an estimate, way 3's copies would
use most of their input slack, while the copies for ways 0 to 2 (at most
95 um away) would keep a wide margin. Ways 1 and 2 lie within 25 um of
each other and could share one copy. Three more copies add 48 flops to the
scan chains and the trace domain's clock tree. The copies stay a candidate
for the next RTL change, and nothing was changed now, because the RTL is
frozen.

Not checked or left open
------------------------

* The cause of the router's different course was not analysed. Only run
  14's databases were open to this study, so the start tag figures above
  are run 14's, and run 15's own tree was not traced.
* The copies were not tried, on RTL or on a database.
