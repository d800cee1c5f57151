Runs 19 and 20: first runs of the new clock tree
================================================

Run 19 is ``RECORD=1 THREADS=10 make signoff`` in a fresh clone of commit
a9d86c2, build folder empty, from 21:33 to 22:59 UTC on 2026-12-22. It is
the first run of the flow's own clock trees, with the new scan chain ends,
the repair margins, the ECO stage's electrical repair and the timing models'
output tables.

**Result: SIGNOFF FAIL.** The command ended::

    SIGNOFF FAIL next_fetch_predictor (not signed off): 25 passed; failed: clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

* clocks and electrical failed only on the three pending rows of run 18, as
  nothing failed under them any more ("remove the row"). Port skew in the
  functional modes was 45.8 ps at SS, 35.3 ps at TT and 29.8 ps at FF, at
  ``u_ftq.head_history_q[10]``. Clock slew at TT was 39.1 ps, at
  ``u_ftq.store[6][19]``. The worst capacitance was still at
  ``u_trace_domain/_17705_/Y``, 22.97 fF against 23.04 fF at FF.
* goals failed on ``port_skew_ns``, 55.8 ps against at most 50 ps. The
  figure is the worst of every mode, and in shift, where every scan flop is a
  port register (2,563 of them), ``u_trace_domain/fill.engine.capture_q[1]``
  arrived 55.8 ps after the mean at SS (52.8 ps at TT, 50.9 ps at FF). The
  shift limit itself is 500 ps.

Every own check but the command passed ("22 passed, 1 failed"), ``check-model``
with every port within 3 ps.

Cause of the late trace register
--------------------------------

The SRAM clock pins were given their leaf buffers after the balancing, on
the branch net above the nearest register leaf. Five trace banks found the
same leaf, so five BUFx8 and their wires across the bank row loaded one
branch net, and the leaves on it came later than the tree stage had
balanced them (``cts_leaves.txt``)::

    leaf                   registers     x um     y um delays   tree ps  final ps
    clkbuf_tree_0_67               9    137.5     18.9      0     273.1     303.6
    clkbuf_tree_0_62              14     88.1     24.3      0     267.1     275.9

Commit 3f013e5 gives the SRAMs branch buffers of their own beside the
register branches. On run 20's scan database the same leaves read 281.0 and
275.0 ps and the latest trace register 281.1 ps (303.8 ps before).

Figures
-------

=============================  ============  ============  ============
Timing (ps)                    Tree stage    Global route  Extracted
=============================  ============  ============  ============
setup, slow, after repair      -9.5          +11.1         -8.2, +16.0
                                                           after swaps
hold, fast, after repair       +12.2         +13.8         +4.7
insertion, worst sink, slow    319.9         \-            \-
port registers from the mean   40.0 / 33.1   \-            45.8 / 29.8
(slow / fast)
worst clock pin slew, slow     44.6          \-            46.3
=============================  ============  ============  ============

The tree stage inserted 4,547 hold buffers, routing 318 more. Sign-off:
setup +16.0 ps (SS), hold +4.7 ps (FF), power 74.89 mW at the peak, static
drop VSS 2.32%, VDD 1.02%, VDD_TRACE 0.85% (limit 2.4%), ``make gating`` at
ENA +39.1 ps setup at SS (``u_redirect_input.u_redirect_clock_gate``) and
+91.0 ps hold at FF. The ECO stage's electrical repair found no pin over its
limit and kept the routed database.

Hold buffers
------------

The tree stage's 4,547 hold buffers sat almost all on shift paths. Counted by
the register group and pin that they feed (``report_hold_buffers``, on the
databases of runs 14 and 18 and of this run):

===========================  ========  ========  ========
Tree stage                   Run 14    Run 18    Run 19
===========================  ========  ========  ========
hold buffers                 1,011     5,071     4,503
FTQ store, SI                52        2,186     1,635
fill queue entries, SI       31        694       598
retire record, D             192       83        192
===========================  ========  ========  ========

Run 14's count comes from its commit (e4bf3a8) rebuilt to the tree stage at
its thread count. With the enable muxes gone, the FTQ store's and fill
queue's D pins had 33 ps or more of hold slack at FF with every hold buffer
taken off, so the gated registers' clock does not arrive after their data
feeders. The scan chains, stitched by location, alternated between the
entries' gates at every flop, and each such hop joins two gates' leaves.
Commit 3e81a2d keeps a gate's flops together in its chain: on this run's
placement the tree stage then inserted 1,611 hold buffers, 168 of them on SI
pins (3,163 before), for 22,077 um of scan wire instead of 13,174 um.

Run 20
------

Run 20 was ``RECORD=1 THREADS=5 make signoff`` in a fresh clone of commit
3033627 (scan chains by gate), started at 22:31 beside run 19's sign-off to
judge that change on a whole run. It was stopped in routing at 23:15, since
it kept the three pending rows that run 19 showed to be stale and the SRAM
loading above. Its tree stage read setup -9.3 ps after repair, fast hold
+12.6 ps and 1,611 hold buffers.

Run 18's late leaves
--------------------

Traced on run 18's final database with sign-off's SS and FF parasitics.
Slews are fast:slow, in ps::

    u_trace_domain/fill.builder.next_address1_q[37]
      clkbuf_leaf_39 BUFx8 at (90.3, 22.4), 20 loads over a 65.1 um box, 5.1 um to the register
        CLK slew 27.3:46.9; net 21.9 fF (SS), 23.3 fF (FF)
      clkbuf_2_0__f BUFx24 at (133.4, 64.3), 16 leaves over a 226.2 um box, 85.0 um to this leaf
        leaf input slew 176.1:192.0; net 51.5 fF (SS), 54.4 fF (FF)
    u_trace_domain/fill.engine.granted_q[2]
      clkbuf_leaf_38 BUFx8 at (232.4, 2.2), 5 loads over a 60.8 um box, 59.3 um to the register
        CLK slew 57.2:72.2; net 19.0 fF (SS), 20.8 fF (FF)
      the same branch buffer, 161.0 um to this leaf
        leaf input slew 168.6:184.1

One branch buffer drove sixteen leaves spread over the trace region, so its
leaves saw 170 to 190 ps of input slew, and the leaf of ``granted_q[2]``
reached a register 59 um away. In run 19 the registers of every leaf lie
within a box of 50 um a side, and the worst clock pin slew at TT is 39.1 ps.
