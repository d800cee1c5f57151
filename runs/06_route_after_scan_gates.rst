Run 06: the scan-gated RTL through the clock tree and into detailed routing
==========================================================================

``make route`` and ``make finish`` at commit d8cfe37, eight threads, with
the scan outputs held low outside test mode, more of the horizontal layers
kept for global routing, and the setup stop before repair at 300 ps. The
run routed with no marker left, filled and streamed the GDS. Setup misses
by 89.4 ps at the slow corner with extracted wires.

Placement
---------

The two extra gates moved the placement enough to change its timing. Setup
repair at placement stopped short, on the retired-trace queue of the fill
unit (``fill.queue.head_q``) behind the clamped ``trace_sweep_done``, whose
wire from the trace domain to its clamp took 95 ps with a 288 ps slew
(``place_setup_paths.txt``)::

    global placement     setup WNS  -1605.9 ps  TNS -2020226.3 ps (slow)  hold WNS      3.6 ps (fast)
    repair_design        setup WNS   -714.0 ps  TNS  -409877.7 ps (slow)  hold WNS      3.2 ps (fast)
    repair_timing setup  setup WNS    -48.7 ps  TNS    -3658.5 ps (slow)  hold WNS      3.2 ps (fast)
    hold and slew        setup WNS    -43.5 ps  TNS    -2514.2 ps (slow)  hold WNS     14.9 ps (fast)

Run 05 had met setup at placement (+1.2 ps) on nearly the same netlist,
so placement alone moves the slow corner by about 45 ps here.

Clock tree
----------

The tree is the same in structure as in run 05. The worst sink is a trace
register at 330.9 ps (``cts_insertion.txt``)::

    core_clk  slow   aon_regs     3378    242.7    273.4    287.1     306.8
    core_clk  slow   srams          10    285.7    304.0    323.7     346.7
    core_clk  slow   trace_regs   2450    264.1    280.8    330.9     355.4
    worst insertion delay at the slow corner: 330.9 ps (limit 350 ps)

Repair after the tree left setup at -47.0 ps (TNS -3.4 ns) and hold at
+15.0 ps, with 723 hold buffers. The worst paths start at ``fetch_ready``:
its 580 ps budget counts from the mean clock arrival (306.7 ps), while the
FTQ head registers that it reaches are clocked 55 ps earlier, and the pop
of the queue fans out to every head register.

Global routing
--------------

Global routing finished without overflow in its first iterations::

    M2              691762        206587           29.86%             0 /  0 /  0
    M4              669701        206439           30.83%             0 /  0 /  0
    M6              730879        200091           27.38%             0 /  0 /  0
    M7              646388         10618            1.64%             0 /  0 /  0
    Total          4219316        960855           22.77%             0 /  0 /  0

Setup then read -170.7 ps at the slow corner, on the way compare paths from
``select.start_tag`` to ``hit_next_low``, which cross the whole bank row.
The first attempt stopped there at the old 150 ps limit. With the limit at
300 ps, repair at global route brought setup to -29.8 ps, with eight
endpoints left, all FTQ head registers behind ``fetch_ready``
(``RSZ-0062``), and hold repair added 188 buffers for +15.0 ps.

Detailed routing
----------------

The detailed router's markers fell slowly at first, then to none in 18
iterations (``route.log``)::

    iteration   0      1      2      3    4    5    6    7    8    9   10  ...  15  16  17  18
    markers  26,205  8,233  7,612  1,551  800  523  432  356  248  211   74  ...  34   2   2   0

Most of them are end-of-line keep-out and shorts on M2 and M4 (1,791 and
1,073 end-of-line markers after iteration 2). Global routing had kept only
15% of M2 and M4 and 10% of M6 in reserve, so it packed the lower
horizontal layers while M7 carried under 2% of the wire. Each iteration
took 15 to 20 minutes on eight threads at about 22 GB until the count
fell, and the routing stage took 10,803 s in all: 561,737 um of signal wire
and 617,387 vias.

A second detailed route of the same tree database was started beside it,
on four threads, with the lower layers kept freer (M2 0.35, M3 and M4 0.25,
M6 0.2) and M5 and M7 opened (0.15 and 0). It was stopped during its pin
access when the first run's markers fell to 1,551 in iteration 3.

Timing with extracted wires
---------------------------

After detailed routing, with the platform's extraction rules
(``route_timing.txt``)::

    detailed route, extracted
      slow  setup WNS    -89.4 ps  TNS    -4705.7 ps
      slow  hold  WNS     31.5 ps  TNS        0.0 ps
      fast  setup WNS    158.8 ps  TNS        0.0 ps
      fast  hold  WNS      4.8 ps  TNS        0.0 ps

Setup lost 50 ps from the global-route estimate. Two groups of paths miss
(``route_setup_paths.txt``): ``fetch_ready`` and the FTQ's pop into the
head registers (-89.4 ps), and the way compare of the access cycle, from
``select.start_tag`` and ``parity_q`` across the bank row to
``hit_next_history`` and ``hit_next_low`` (-80.9 ps). Both need either a
shorter path in the RTL or a floorplan that brings the logic closer: the
pop of the queue fans out to every head register, and the compare inputs
travel the 198 um of the bank row.

Finishing
---------

``make finish`` stopped first on ``DPL-0050`` (no filler of the LVT
implant), since the fill list held only RVT cells; with a filler of each
Vt it placed 395,948 fill cells (103,820 in PD_TRACE), connected
every supply pin by domain and wrote the GDS, whose 446,690 instances equal
the database's (``finish_supplies.txt``, ``finish_gds.txt``).

Layout picture
--------------

``runs/place.png`` is this run's placement. The trace region's band above
the bank row and the way channels are packed, while the always-on area,
the west strip's south half and the east half of the north band, is mostly
empty: the trace logic (2,491 um2 at synthesis) has only about 5,950 um2 of
rows outside the banks and their halos, and the always-on logic (2,951 um2)
has about 11,000. A taller trace region, with a lower north band, would
give the router's hot spots room; the always-on logic needs little of the
band.
