Next-fetch predictor integration
================================

``next_fetch_predictor`` is delivered as one flat hard block of 263.088 x
133.92 um with its own power grid up to M9 and ten SRAM macros inside. Two
supplies and a ground reach it straight from the chip's bumps. The trace table
and its logic sit on ``VDD_TRACE`` in a fenced region against the south edge,
and everything else is on the always-on ``VDD``. The package regulator removes
``VDD_TRACE`` in the core's efficiency state, and the block keeps predicting
from its fallback table while the trace table is off.

Ports, registers and behaviour are given in the Next-fetch predictor interface
and the Next-fetch predictor specification. This guide gives what you need to
place, power, clock, reset and test the block in the chip. Every figure names
the run it comes from. Run 14 is the release run of release 1.0, a clean
``make signoff`` of the release commit that ended in SIGNOFF PASS, and built
every view described here.

Release 1.3 changes the AHB reset and moves into the trace domain the buffers
that release 1.2's flow left between trace-domain outputs and their clamps, as
an ECO on release 1.2's routed database (run 21). The figures in this guide
are release 1.2's from run 21, and the table of figures below adds the ECO's
from run 26.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
database. Each timing view is written in an OpenROAD session of its own. The
views of release 1.3 come from the ECO's database (``build/eco/flow``), the
scripted edit of release 1.2's routed database that the ECO's sign-off
configuration signs off. The flow's own final database stays release 1.2's.

======================================  ======  ==============================================
File                                    Corner  Contents
======================================  ======  ==============================================
next_fetch_predictor.gds                \-      filled layout, with the ten SRAMs as empty cells
next_fetch_predictor.lef                \-      abstract with outline, pins and obstructions
next_fetch_predictor.v                  \-      netlist, without fill and tap cells
next_fetch_predictor.upf                \-      power domains, supplies, isolation, states
next_fetch_predictor_slow.spef          slow    extracted parasitics
next_fetch_predictor_fast.spef          fast    extracted parasitics
next_fetch_predictor_func_on.sdc        both    constraints of mode func_on
next_fetch_predictor_func_iso.sdc       both    constraints of mode func_iso
next_fetch_predictor_shift.sdc          both    constraints of mode shift
next_fetch_predictor_func_on_slow.lib   slow    timing model for func_on
next_fetch_predictor_func_on_fast.lib   fast    timing model for func_on
next_fetch_predictor_func_iso_slow.lib  slow    timing model for func_iso
next_fetch_predictor_func_iso_fast.lib  fast    timing model for func_iso
next_fetch_predictor_shift_slow.lib     slow    timing model for scan shift
next_fetch_predictor_shift_fast.lib     fast    timing model for scan shift
======================================  ======  ==============================================

======  ===============================================================
Corner  Conditions
======  ===============================================================
slow    SS cells at 0.63 V and 100 C, for setup
fast    FF cells at 0.77 V and 0 C (Liberty header), for hold
======  ===============================================================

=========  =============================================================
Mode       Use
=========  =============================================================
func_on    normal operation, with the clamp control timed
func_iso   trace domain isolated, clamp control held at isolate
shift      scan shift at 100 MHz on both clock ports
=========  =============================================================

The slow and the fast SPEF carry the same parasitics, because the kit has one
set of RC rules. The views stage extracts once and copies the file.

The UPF describes the power intent of the flat netlist beside it and is
written from the same final database. ``PD_TRACE`` lists every cell of the
netlist that the layout puts on ``VDD_TRACE`` (the trace domain's cells and
the buffers added inside it, those between a trace-domain output and its
clamp included), and ``PD_AON`` holds the rest.
Names are those of the netlist. A name that holds more than a plain
identifier is a Verilog escaped identifier in braces, which a space ends
before a pin (``{\u_trace_domain/fill.builder.history_byte1[2]$_DFF_P_ /QN}``,
but ``{wire17119/Y}``). Two isolation strategies describe the clamps that
the netlist already holds, one ``AND2x2_ASAP7_75t_R`` on ``VDD`` for each
trace-domain output, so no tool should insert more.

======================  ===============================  =======================================
Strategy                Isolation signal (low clamps)    Clamps
======================  ===============================  =======================================
iso_trace_outputs       ``u_isolation_clamp.pass``       every trace-domain output but the
                                                         four below
iso_trace_scan_outputs  ``u_isolation_clamp_scan.pass``  the four drivers of ``scan_trace_out``,
                                                         which also stay low outside test mode
======================  ===============================  =======================================

``make check-upf`` reads the UPF against the netlist and the final
database's supplies, and fails on a name that the netlist lacks, on a cell
whose supply differs from its domain's, on an outside load of a trace-domain
output that is not a clamp, and on a clamp whose enable does not come from
its strategy's isolation signal. On release 1.3's views it passes (run
26): 19,961 ``PD_TRACE`` cells, 0 supply differences, 152 + 4 clamps, and no
always-on cell between a trace-domain output and its clamp. Release 1.2's
own layout keeps nine such buffers, and its own views
(``build/views``) carry the RTL-level UPF instead, whose ``PD_TRACE`` element
and isolation signal name the RTL hierarchy and match nothing in the flat
netlist, so take the UPF of release 1.3.

Each SDC file holds one mode's constraints with every value resolved. The port
delays do not count from the clock port. They name a reference pin, the clock
pin of the register whose arrival lies nearest the mean clock arrival at the
block's registers, and every port budget counts from that mean arrival. The SDC
files keep ``BUFx2_ASAP7_75t_R`` as the driving cell of every input, as
sign-off timed the block.

Read the Liberty models with the following in mind.

* Each model was written with one corner loaded, because a session that holds
  both gives the fast model the slow corner's clock-to-output times.
* The input driving cell is left out, because it would otherwise add the
  clock port's driver to every arc. Your own drivers are timed at the top.
* The source latency is zero and the arcs count from the block's clock pins.
  The block's clock tree is therefore inside every arc. In the slow model of
  run 14 ``fetch_valid`` rises 493 ps after ``core_clk`` into 1.44 fF.
* Port budgets count from the mean clock arrival at the registers.
* The models hold timing and pin capacitance only. Run 14's models have no
  power data and no supply pins. Take power from the figures below.

* The arcs are nominal. The installed ``write_timing_model`` leaves out the
  on-chip variation derates of the constraints (5% on cells and wires, 10% on
  the SRAMs), so apply your chip's derates to the model as to any cell.
* The output loads of the constraints are left out when the model is written,
  so that the model's load tables alone carry the load that you connect.
  The installed ``write_timing_model`` extends an output's delay from the
  unloaded port by the output driver's table alone and leaves out the
  output wire into the load, which made the models of run 18 read the fetch
  outputs up to 5.2 ps early. The flow therefore shifts each clock-to-output
  table to the block's own arrival and slew at the constraints' 10 fF plus
  the pin capacitance, and reports every shift beside the model. At other
  loads the tables follow the driver's own slope.
* Each output has one clock-to-output arc, from its longest path. The
  installed ``write_timing_model`` writes no separate minimum arc, so the
  model's output hold times are optimistic wherever an output's shortest path
  is much shorter than its longest. Time output hold at the top on the
  block's netlist and SPEF, not on the model.

func_iso has models of its own, written the same way with the clamp control
held at isolate. Each mode's model is written in a session of its own.

The model check times the func_on models against the routed block, port by
port at both corners, both sides without the derates and without the input
driving cells. In run 21 every input's setup and hold arc and every
output's setup slack equalled the block's at both corners (0.0 ps).

Outline and pins
----------------

The outline is fixed. The core is centred in the die with a 2.16 um margin on
every side. Positions below are in um from the die's lower-left corner, as
placed in run 18.

=============================  ==============================================
Item                           Size or position (um)
=============================  ==============================================
die                            263.088 x 133.92
core                           258.768 x 129.6, from (2.16, 2.16)
PD_TRACE (fence region)        (63.072, 2.16) to (260.928, 109.08)
west always-on strip           x 2.16 to 63.072, full core height
north always-on band           y 109.08 to 131.76, east of the west strip
trace banks (8)                16.72 x 84 each, y 2.184 to 86.184, x 65.124
                               to 258.964
fallback banks (2)             16.72 x 42 each, (2.16, 89.76) to
                               (47.608, 131.76)
=============================  ==============================================

Every pin is 0.024 um wide and 0.084 um deep at the die edge, and the pins of
a group stand on a 0.096 um pitch. The east edge has no pins.

=====  =====  ===============================================  =====  ====================
Edge   Layer  Ports                                            Pins   Span in run 14 (um)
=====  =====  ===============================================  =====  ====================
north  M5     ``core_clk``                                     1      x 132.49
north  M5     ``fetch_*``, ``redirect_*``, ``core_reset_n``    305    x 51.66 to 80.75
south  M5     ``retire_valid``, ``retire_record``              194    x 42.54 to 61.07
west   M4     ``ahb_*``, ``power_isolate``, ``power_good``,    116    y 74.70 to 85.74
              ``scan_*``, ``test_mode``
=====  =====  ===============================================  =====  ====================

The pin placer keeps each group inside a region, and exact positions can move
from run to run within it. Take them from the release abstract.

* ``core_clk`` stays within 1 um of the middle of the north edge.
* The other north pins lie east of the fallback banks, at least 4 um clear of
  them, so that their port buffers stand in full rows.
* The retire pins lie under the west always-on strip, so that their buffers
  and the retire register are always-on cells.
* The west pins lie below the fallback banks, at least 4 um clear of them.

The north span leaves out ``redirect_address[0]``, which the block does not
read and which run 14 placed at x 260.84, apart from the rest of its port.

The block's signals use M1 to M7. M8 and M9 carry only the supply meshes, one
per supply, with 1.6 um straps on a 9.6 um pitch. Route none of the chip's
signals or supplies over the block, on any layer. The chip reaches the block's
signals only at the pins and its supplies only through the bumps below. The
abstract obstructs M1 to M8 over the block, clear of the signal pins, and
obstructs every M9 strap outside the supply pins.

Power
-----

Two domains share ``VSS`` and run at 0.7 V. The bumps stand on a 50 um pitch
in two lattices offset by half a pitch. The supply lattice is at x and y =
25 + 50k, and a supply bump over PD_TRACE is ``VDD_TRACE``, any other ``VDD``.
The ground lattice is at x and y = 50 + 50k. Each bump's 16 um pad lands on
every M9 strap of its net under it, at three points 6 um apart (y - 6, y and
y + 6), and sign-off takes those points as ideal sources.

==========  =====  ===========================================  ============
Supply      Bumps  Bump centres (x, y) in um                    Strap points
==========  =====  ===========================================  ============
VDD         7      (25, 25), (25, 75), (25, 125), (75, 125),    39
                   (125, 125), (175, 125), (225, 125)
VDD_TRACE   8      (75, 25), (75, 75), (125, 25), (125, 75),    36
                   (175, 25), (175, 75), (225, 25), (225, 75)
VSS         10     x 50, 100, 150, 200 and 250, each at y 50    48
                   and y 100
==========  =====  ===========================================  ============

The list of strap points is generated by the power grid stage and kept with
the sign-off configuration. The abstract's supply pins are the stretches of M9
strap under each bump's pad, so they match the bumps exactly. The VSS bumps
over PD_TRACE land on the trace grid's own VSS straps, which are joined to the
always-on mesh in metal.

Static drop
^^^^^^^^^^^

The limit is 3% of the supply at 1.25 times peak power. Static drop is linear
in current, and sign-off judges the drop at the peak workload against 2.4%. The
drops of the block's grid, the chip grid and the package add, and the package
and chip grid get what the block leaves of the 3%.

==========  ============  ======  ==============  ========================
Rail        Drop at peak  mV      At 1.25 x peak  Left for package and chip
==========  ============  ======  ==============  ========================
VSS         2.32%         16.2    2.90%           0.10% (0.7 mV)
VDD         1.16%         8.2     1.46%           1.54% (10.8 mV)
VDD_TRACE   0.85%         6.0     1.06%           1.94% (13.5 mV)
==========  ============  ======  ==============  ========================

The drops are from run 21, on the peak workload (``test=workload``, 74.9 mW
at the typical corner in func_on). The worst VSS point is a delay buffer of
the trace domain's tree at (155.95, 123.12), the worst VDD point an SRAM
clock buffer between the fallback banks at (28.40, 131.49), and the worst
VDD_TRACE point a trace bank at (250.60, 44.28). The trace region is
smaller than in release 1.0, because it is sized from the trace domain's cell area, and VSS
lost six strap points at y = 106 um with it. VSS leaves the least to the chip.
Since the SRAMs have no power model, all three drops are estimates.

Efficiency state
^^^^^^^^^^^^^^^^

The power controller drives ``power_isolate`` (synchronous to ``core_clk``)
and ``power_good`` (asynchronous, high while ``VDD_TRACE`` is up).
``core_clk`` must keep running through the whole sequence.

====  ============================================  ===============================================
Step  Controller                                    Block
====  ============================================  ===============================================
1     raises ``power_isolate``                      closes the clamps in the next cycle and goes
                                                    on with fallback and sequential predictions
2     at least two cycles after step 1, removes     after the two-flop synchronizer, stops the
      ``VDD_TRACE`` and lowers ``power_good``       trace clock and clears the domain's ready bit
3     restores ``VDD_TRACE``, then raises           opens the trace clock at once, holds the trace
      ``power_good``                                reset for eight cycles, then sweeps all rows in
                                                    256 cycles
4     lowers ``power_isolate`` in any cycle after   keeps the clamps closed until the trace domain
      ``power_good`` has risen                      is reset and ready
5     \-                                            trace predictions return within 300 cycles of
                                                    ``power_good`` rising (278 in run 14)
====  ============================================  ===============================================

Trace hits pass the clamps only once ``power_isolate`` is low as well. Lower it
soon after ``power_good`` rises. Retire records that arrive while the trace
domain is off or in reset are lost to the trace table, and traces are built
again after four divergent branches. Isolation without a power loss only closes
the clamps. The trace domain then keeps its contents and keeps filling, and
trace predictions return with the first lookup started after the clamps open.
The STATUS register shows the domain's ready bit, the end of the sweep while
the clamps are open, and the clamp state (Next-fetch predictor interface,
section Registers).

If ``power_good`` falls without a prior isolation request, the clamps close
within three cycles, and in that window a hit with unknown content can enter
the loop and reach the fetch port. The controller must therefore always
isolate at least two cycles ahead of the supply.

Clocks
------

``core_clk`` runs at 900 MHz (1.111 ns) and clocks everything but the AHB
bridge. One tree from the north pin serves both domains, with the trace
subtree behind one clock gate on the domain boundary. Beside it, 45 register
groups have clock gates of their own (Next-fetch predictor specification,
section Clock gating), 29 on ``core_clk`` in the always-on domain, 14 on the
ungated ``core_clk`` inside the trace domain and 2 on ``ahb_clk``. No register sits behind more than one
gate. The flow builds the core clock's trees itself: ungated registers hang
on leaf buffers at the middle of clusters of at most 20 registers within
50 um, under branch buffers at clusters of leaves, and each group gate
stands at the centre of its registers, drives a buffer at its pin and one
level of leaf buffers, and is fed from the north pin through a tree of the
same kind. Delay buffers bring every leaf and every gate to one target
arrival, the gates 11 ps earlier where setup allows. ``ahb_clk`` runs at
450 MHz (2.222 ns), is asynchronous to ``core_clk`` and clocks only the AHB
bridge. Every path between the two clocks is bounded to one core period.

Balance the fetch unit's and the decode unit's port registers against the mean
clock arrival at the block's registers, because every port budget counts from
it. Any difference between that arrival and the arrival at your registers comes
out of the port budgets. The FTQ head registers, which capture ``fetch_ready``
and drive the fetch port, are clocked late on purpose, at most 40 ps after the
mean at the tree stage.

=============================================  ==========  ===========
Figure (``core_clk`` unless named)             Slow        Fast
=============================================  ==========  ===========
worst sink insertion delay, SRAM clock pins    290.4 ps    197.3 ps,
included, mean of early and late                           tree stage
late arrival at that sink                      311.2 ps    \-
earliest sink                                  209.2 ps    \-
mean over all 5,831 sinks                      235.2 ps    \-
always-on registers, min, mean and max         209.2,      \-
                                               233.1 and
                                               281.7 ps
trace registers, min, mean and max             216.9,      \-
                                               238.0 and
                                               271.4 ps
SRAM clock pins, min, mean and max             215.8,      \-
                                               267.3 and
                                               290.4 ps
mean arrival at the port registers, the        235.2 ps    146.2 ps
reference of the port budgets
largest port register offset from that mean    46.5 ps     30.6 ps
(at most 55.55 ps, goal 50 ps)
``ahb_clk`` mean arrival at port registers     126.7 ps    77.3 ps
=============================================  ==========  ===========

Every figure is from run 21. The sink figures come from the insertion-delay
check on the extracted wires, which runs at the slow corner, where the limit
is 350 ps, and which counts registers by power domain, gated or not. The fast
corner's worst sink is the clock-tree stage's figure on estimated wires. The
mean arrivals and the port register offsets are as sign-off measures them.
The largest offset is at the FTQ head register ``u_ftq.head_history_q[21]``,
which is clocked late on purpose.

Resets
------

``core_reset_n`` and ``ahb_reset_n`` are asynchronous and active low.
``core_reset_n`` resets everything but the AHB bridge through a synchronizer
on ``core_clk``, and ``ahb_reset_n`` resets the bridge alone. What each
reset does at the ports is given in the Next-fetch predictor interface. Hold
``core_reset_n`` low for at least four core cycles and two ``ahb_clk``
periods.

From release 1.3 ``ahb_reset_n`` clears the bridge's reset synchronizer and
its request flop asynchronously, so the bridge enters reset as soon as the
pin falls, and it is released on ``ahb_clk`` two edges after the rise. The
constraints launch ``ahb_reset_n`` at an ``ahb_clk`` edge and bound its paths
into the block to one core period, like the block's other asynchronous
inputs. A fall that reaches the pin within half an ``ahb_clk`` period after
an edge therefore puts the bridge in reset at the next edge.

Hold ``ahb_reset_n`` low for at least one ``ahb_clk`` period (2.222 ns).
Shorter pulses are not allowed. A shorter pulse can upset the synchronizer's
second stage alone and leave the bridge half reset, with its acknowledge
synchronizer at one while its state machine still waits, so that an
outstanding read could end with OKAY and data that has not arrived.

The three flops that ``ahb_reset_n`` clears are ``DFFASRHQNx1`` cells. The
block's sign-off timing, like most sign-off timers, does not time through
their clear arcs, and the ECO's own reset-path report times the assertion
paths from ``ahb_reset_n`` into the bridge instead. The release of a clear is
ordered by the synchronizer, and the constraints cut the removal checks
below. The recovery checks keep the one-core-period bound of the reset
inputs. Keep these exceptions when you time the block's netlist at the top.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Pin
     - False path
     - Reason
   * - ``u_ahb_reset_synchronizer.first_stage$_DFF_PN0_`` RESETN
     - removal
     - Release is synchronized. The first stage's D is tied high and the
       bridge sees it only through the second stage, so a release close to
       an edge moves the bridge's release by one edge at most.
   * - ``u_ahb_reset_synchronizer.second_stage$_DFF_PN0_`` RESETN
     - removal
     - Release is synchronized. The second stage's D is the first stage,
       still low when the clear releases, so the flop stays low either way.
   * - ``request$_DFFE_PN0P_`` RESETN
     - removal
     - The request's D is held low while the bridge is in reset, up to edge
       2 after the rise, so the release cannot change the flop.

Test
----

Every flop but three is on a scan chain. There are eight always-on chains
and four trace-domain chains on the ``scan_aon_*`` and ``scan_trace_*``
ports, shifted at 100 MHz with ``scan_enable`` and ``test_mode`` high. Each
domain's chains are equal to within one flop, so the always-on chains shift
while ``VDD_TRACE`` is off.

From release 1.3 three flops are not scan flops: the two stages of
``u_ahb_reset_synchronizer`` and the bridge's request flop
``u_ahb_bridge.request``. ``DFFASRHQNx1``, the kit's only flop with an
asynchronous clear, has no scan input, so these flops are left out of the
chains. The ECO moves flops between the always-on chains to keep them within
one flop of each other. ``ahb_reset_n`` is a primary input. Your tester must
hold it high through shift, and it controls the pin in capture like any
other input. The project's scan shift simulation holds it high.

Estimates and open items
------------------------

The SRAMs are abstract fakeram macros with typical-only timing views and no
power model. The SDC doubles their timing derate to 10% each way, and sign-off
adds 4 mW for each 256x128 bank and 2.5 mW for each 256x64 bank, every bank
active, to what their Liberty views give. Every figure that rests on them is an
estimate.

==========================  =========  ======  ======================================
Figure                      Value      Run     Note
==========================  =========  ======  ======================================
power, peak workload        74.9 mW    run 21  typical corner, func_on
of which SRAMs              62.6 mW    run 21  estimate
of which clock tree         3.3 mW     run 21
of which registers          3.3 mW     run 21
of which other logic        5.6 mW     run 21
power, trace isolated       72.1 mW    run 21  bench run ``test=isolation``
setup slack, SS             +12.2 ps   run 21  func_on and func_iso; shift met
hold slack, FF              +5.6 ps    run 21  every mode
power, peak workload        74.9 mW    run 26  the ECO, typical corner, func_on
setup slack, SS             +21.8 ps   run 26  the ECO, func_on and func_iso
hold slack, FF              +1.5 ps    run 26  the ECO, every mode
port skew, SS               46.5 ps    run 26  the ECO; limit 55.55 ps
==========================  =========  ======  ======================================

The items below are known and open.

* Hold margin at the fast corner is thin (+5.6 ps in run 21), and flat
  timing at a top level is often a few ps worse. Hold is repaired with every
  data input undriven.
* The VSS drop at the peak is 2.32% of the supply in run 21, which leaves
  0.10% of the 3% limit at 1.25 times the peak for the package and the chip
  grid.
* Timing, power and static drop of every path and rail that touches the SRAMs
  are estimates, for the reasons above.
* The GDS holds the SRAMs as empty cells. Their layout must be merged at the
  top before the chip's own DRC and LVS.
* The DRC deck ran on a sample of windows as the sign-off command draws them
  (76 of the die's 378 in run 14). Markers of 16 rules that stock blocks also
  break (87,444 in run 14) are not judged.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices.
* One set of RC rules serves both corners. The fast SPEF has the same wires
  as the slow one.
* The timing models carry no minimum clock-to-output arc, so output hold must
  be timed at the top from the block's netlist and parasitics.
