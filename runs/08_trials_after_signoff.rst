Run 08: trials on the misses of the first sign-off run
======================================================

Each trial answers one miss of run 07 before the flow is run whole again.
None of them is a complete run. Their databases were thrown away once the
answer was in.

rtl: random differences
-----------------------

The 146 differences came from synthesis, not from the RTL. ``memory_dff``
merged the read pointers of the fill queue and of the FTQ store into their
read ports, and ``memory_map`` took them out again as second copies of the
pointer registers (seven flops). From reset a copy equals its pointer, but
from a random start state it does not, so the netlist read another queue
entry than the RTL in the first cycle. The synthesis log shows it::

    Checking read port address `\entry_q'[0] in module `$paramod\fill_queue...': merged address FF to cell.
    Extracted addr FF from read port 0 of trace_domain.fill.queue.entry_q: $\fill.queue.entry_q$rdreg[0]

Synthesis now runs its coarse steps with ``-nordff``. The rtl check, run
alone on the floorplan database of each netlist:

=========================  ===================  =====================
Netlist                    Registers proved     Random runs
=========================  ===================  =====================
as in run 06               5,939 of 5,947       100 differences
with ``-nordff``           5,932 of 5,940       no difference
=========================  ===================  =====================

The netlist lost 7 flops and 781 cells. The eight registers
``u_trace_domain.sweep.bank_done_q`` stay undecided by the proof and rest
on the random runs, as before.

drc: M6.W.2 and V7.M7.EN.1
--------------------------

Every marker of both rules stood where an M5 strap met an M8 strap. The
via stack from M5 to M8 left an M6 landing pad 1.536 um tall, against the
0.64 um allowed, and M7 pads with short V7 enclosure. The grid now has M7
straps (0.544 um wide, 4.8 um pitch) and steps M6 to M7 to M8. The drc
check on a stream of the new power grid database (no cells placed) found
no marker of either rule in its 76 sampled windows; its cell comparison
fails there, because the cells are not placed yet.

Trace region density
--------------------

With ``TRACE_UTILIZATION`` at 0.32 the trace region is 111.8 um tall (was
102.1), and its band above the banks holds the trace logic at 32% of its
rows. On the netlist of run 06, placement ended at -8.0 ps of setup at the
slow corner against -43.5 ps in run 06.

Repair after routing
--------------------

Three repairs were tried on the routed database of run 06 (extracted setup
-89.4 ps, TNS -4.71 ns, hold +4.8 ps).

A repair that resized, buffered and fixed slew changed 1,292 cells and
2,202 nets. Its detailed routing stopped twice on a pin without access
(DRT-1231 on ``u_ftq.head_slot_end_q[2]``, a cell it had resized), and
once the cell's nets were taken off, the first iteration ended at 23,354
markers, as far from clean as the first routing. It was stopped.

A repair that only swaps cells to their twin of the other threshold
voltage needs no routing, since the twins differ only in their implant.
Run with incremental global routing in the same session, it wrote a
database that extracted to 5% less wire, and read setup -38.6 ps and hold
-16.0 ps on that extraction. Without global routing the resizer crashed
on its first swap (SIGSEGV in ``GlobalRouter::addDirtyNet``).

The stage now chooses the swaps in one session and makes them in another
with ``replace_cell``, on a database that global routing never touched.
The routing stage's extraction stays exact, and a fresh extraction of the
written database matched it in size and in every slack below.

==========================  ===========  ===========  ===========
Routed database of run 06   Setup WNS    Setup TNS    Hold WNS
==========================  ===========  ===========  ===========
as routed                   -89.4 ps     -4.71 ns     +4.8 ps
503 cells swapped           -89.5 ps     -0.84 ns     +4.8 ps
==========================  ===========  ===========  ===========

The worst path, ``fetch_ready`` into the FTQ head registers, gains nothing
from the swaps; the late clocks of the head registers, added to the clock
tree stage, address it.
