Next-fetch predictor specification
==================================

The next-fetch predictor tells the fetch unit of one server core where to fetch
next, one trace of up to two taken branches every two core cycles. It is one
flat ASAP7 block, ``next_fetch_predictor``, clocked at 900 MHz, with ten SRAM
macros. The trace table and the logic that serves it sit on a switched supply
(``VDD_TRACE``) that the package regulator removes when the core enters its
efficiency state. The fallback table, the fetch target queue, the loop and the
registers stay on the always-on supply (``VDD``) and keep predicting while the
trace table is off.

The ports and registers are specified in the interface guide. This document
gives the formats, the algorithms, the timing of the loop, the power and reset
behaviour, and the floorplan and clocking that implement them.

Addresses and instructions
--------------------------

Addresses are 48-bit byte addresses. Instructions are 2 or 4 bytes long and
aligned to 2 bytes, so bit 0 of every instruction address is zero and is
ignored by the block. Offsets inside a block are counted in 2-byte parcels.

Every branch is one of four kinds, encoded the same way in retire records,
trace slots and the fetch port:

=====  ===========================  ======
Code   Kind                         Taken
=====  ===========================  ======
00     conditional, not taken       no
01     conditional, taken           yes
10     unconditional direct         yes
11     indirect (returns included)  yes
=====  ===========================  ======

Conditional and indirect branches are divergent and enter the path history.
Unconditional direct branches never do.

Retire records
--------------

The retire stream carries two branch records per cycle, slot 0 (bits 95:0)
older than slot 1 (bits 191:96). Each slot has its own valid bit, and slot 1
may be valid without slot 0. Only branches are retired through this port.

=========  =====  ==================================================
Bits       Width  Field
=========  =====  ==================================================
46:0       47     end address [47:1]: the first parcel after the branch
93:47      47     next address [47:1]: the address that followed the branch
95:94      2      kind
=========  =====  ==================================================

For a not-taken branch the next address equals the end address.

Path history
------------

The history is a 32-bit snapshot of the four newest divergent branches, one
byte each, newest in bits 7:0.

=====  ====================================================================
Bits   Field
=====  ====================================================================
7      valid
6      indirect (kind 11)
5      taken
4:0    bits 5:1 of the address that followed the branch (its target if
       taken, its end address if not)
=====  ====================================================================

A divergent branch shifts its byte in at bits 7:0 and the oldest byte drops
out of bits 31:24. A redirect carries the history after the resolved branch:
the execution cluster has shifted in one byte for every divergent branch up to
and including the branch that redirected. Every prediction carries the
snapshot at its start address.

History windows
^^^^^^^^^^^^^^^

A window of length L (1 to 4) is cut from the L newest bytes. Byte j (j = 0
newest) gives a 5-bit symbol:

* the oldest byte of the window (j = L - 1), and any indirect byte, gives its
  five address bits;
* any other byte gives ``{4'b0000, taken}``.

The window value ``W`` is 20 bits wide, with symbol j at bits 5j+4:5j and zero
symbols for j >= L. A window is valid only when all of its L bytes are valid.
Using the address that followed the oldest branch, whatever its direction,
separates paths that enter the same region from different places, as the
catalyst-length history does (CLIF paper, section IV.A and IV.C).

Index hash
----------

One hash, ``index_hash``, serves the loop, the redirect path and the fill
unit, so that a lookup and a fill of the same start address ``S`` and
snapshot ``H`` always meet in the same rows.

Way w (0 to 3) uses the history length

    L(w) = 1 + ((w - S[2:1]) mod 4)

so that the length-one variant of each start address sits in way ``S[2:1]``
and the lengths rotate across the ways, as the bank interleaving of the
reference design does (CLIF paper, section IV.C).

With ``F = S[9:1] ^ S[18:10] ^ S[27:19]`` and ``W`` the window value of way w:

==================  ======  ==================================================
Output              Width   Definition
==================  ======  ==================================================
way index (w)       9       ``F ^ W[8:0] ^ W[17:9] ^ {7'b0, W[19:18]}``
way valid (w)       1       the window of length L(w) is valid
start tag           16      ``S[25:10] ^ S[41:26] ^ {S[47:42], 10'b0}``
path tag (w)        12      ``{L(w) - 1, W[9:0] ^ W[19:10]}``
fallback index      9       ``F``
==================  ======  ==================================================

Bit 0 of each 9-bit index is its parity. Way w at parity p lives in trace bank
2w + p, at row ``index[8:1]``. The parity is a six-input XOR of address and
symbol bits, so it settles well before the rest of the index, and the bank
arbiter uses it to find the banks that a lookup leaves free.

Trace table
-----------

The trace table holds 2,048 entries: four ways of 512 sets, each way split by
set parity over two 256x128 single-port banks. An entry describes the path
from its start address through up to three branches, of which at most two are
taken. The path falls into one or two blocks. Block 0 starts at the start
address. It ends at the first taken branch or at the third branch. Block 1, if
any, starts at the target of that taken branch.

===========  =====  ===============================================================
Bits         Width  Field
===========  =====  ===============================================================
0            1      valid
3:1          3      confidence, signed (-4 to 3)
19:4         16     start tag
31:20        12     path tag
32           1      two blocks
38:33        6      end offset of block 0, in parcels from its start (1 to 63)
44:39        6      end offset of block 1 (zero with one block)
68:45        24     target 0, address bits 24:1
92:69        24     target 1, address bits 24:1 (zero with one block)
102:93       10     slot 0
112:103      10     slot 1
122:113      10     slot 2
127:123      5      reserved, written zero
===========  =====  ===============================================================

A slot holds ``{valid, block, end offset[5:0], kind[1:0]}`` from its most
significant bit down. Its end offset counts parcels from the start of its
block to the end of the branch. Slots fill from slot 0 in program order, and a
block ends at the end offset of its last slot.

Target 0 is where the path goes after block 0: the target of the taken branch
that ends it, or, for a one-block trace that ends on its third, not-taken
branch, that branch's end address. Target 1 does the same for block 1. The
next fetch address after the trace is therefore target 1 with two blocks and
target 0 with one. Full addresses take bits 47:25 from the start address. The
fill unit never builds a trace in which a block start or the next address
differs from the start address in bits 47:25.

Lookup
^^^^^^

A lookup reads way w's row from bank ``2w + parity(w)`` for every way whose
window is valid. Way w hits when the row is valid, its confidence is zero or
more, and both its start tag and its path tag match. The hit with the longest
history wins. Ways of equal length never both hit, because each way has one
length per start address.

For the winning entry the loop also computes the history after the trace: it
shifts in one byte for each divergent slot in slot order. The address bits of
a taken slot are bits 5:1 of its target (target 0 for the branch that ends
block 0, target 1 for the one that ends block 1). Those of a not-taken slot
are bits 5:1 of ``block start + 2 * end offset``, which needs only a 5-bit add
of the slot's end offset to bits 5:1 of the block's start.

Confidence
^^^^^^^^^^

Confidence is a 3-bit signed counter with hysteresis through negative values,
after the reference design's training (CLIF paper, section IV.B). A negative
counter keeps the entry out of predictions. When the fill unit has read a
trace's candidate rows, it finds the longest way m that matches as a lookup
would (valid row and equal tags; the confidence is not looked at) and acts as
follows. Two traces are equal when every field but valid and confidence is
equal.

==============================================  ==========================================
Case                                            Action
==============================================  ==========================================
no way matches                                  allocate in the length-one way
m matches, equal trace                          confidence + 1, saturating at 3
m matches, different trace, confidence > 0      confidence - 1; contents kept
m matches, different trace, confidence = 0      contents replaced, confidence -4
m matches, different trace, confidence < 0      contents replaced, confidence kept
==============================================  ==========================================

When m matches with a different trace and L(m) is below 4, the trace is also
allocated in the way of length L(m) + 1. Allocation writes the new trace with
confidence 0, so a new entry is usable at once, but only into a row that is
invalid or has a confidence of zero or less. Into any other row it writes that
row back with its confidence lowered by one, so that unused entries age out.
A way whose window is not valid is neither allocated nor updated.

Fallback table
--------------

The fallback table holds 512 single-branch entries in two 256x64 banks,
indexed by the fallback index (parity in bit 0, row in bits 8:1). It predicts
the first taken branch after a start address.

=======  =====  ===============================================
Bits     Width  Field
=======  =====  ===============================================
0        1      valid
16:1     16     start tag, as for the trace table
22:17    6      end offset of the taken branch (1 to 63)
24:23    2      kind (01, 10 or 11)
48:25    24     target, address bits 24:1
63:49    15     reserved, written zero
=======  =====  ===============================================

A lookup hits when the row is valid and the tag matches. The prediction is
one block from the start address to the branch, with the branch in slot 0 and
the next address ``{S[47:25], target, 1'b0}``. If the branch is divergent, its
byte (taken, target bits 5:1) is shifted into the history. Any not-taken
branches inside the block are unknown to the fallback table and are not
shifted in, so the history after a fallback prediction can differ from the
retired one until the next redirect or trace hit.

The fallback trainer follows the retire stream in the always-on domain. It
keeps the start of the current block, which is the next address of the last
taken branch. For each taken branch whose end offset from that start lies in
1 to 63 parcels and whose next address shares bits 47:25 with it, it writes
the entry at the start's fallback index, without a read. A taken branch
farther away writes nothing. The trainer queue holds two writes; a write that
finds it full is dropped and counted. Writes use bank cycles that lookups
leave free. After a core reset the trainer first writes every row of both
banks invalid (256 cycles), and the fallback table predicts only after that.
Writes for taken branches retired during the sweep are queued as usual and
made after it, and those that find the queue full are dropped and counted.

Sequential predictions
----------------------

When neither table hits, the loop predicts one block from ``S`` to the end of
its 64-byte line: end offset ``32 - S[5:1]``, no slot, and next address
``{S[47:6] + 1, 6'b0}``. The history is unchanged.

Fill unit
---------

The fill unit takes every valid retire record, two per cycle, into its trace
builder and its retired history. There is no backpressure to the retire
stream.

Trace builder
^^^^^^^^^^^^^

A trace starts at the next address of the branch that closed the previous
trace, with the retired history at that point as its snapshot. Records are
added in order. A record closes the trace when it is the second taken branch
or the third branch of the trace. The builder abandons the open trace, and
starts a new one at the record's next address, when a record's end offset from
its block start is outside 1 to 63 parcels, or when a block start or the
trace's next address would leave the start address's bits 47:25. A closed
trace whose snapshot is not all valid is not queued.

Only whole traces enter the fill queue, which holds four. When it is full the
newest whole trace is dropped and counted. No single record is ever dropped
on its own, so every queued trace is a path that the program took.

Retired history and lost records
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The retired history shifts in every divergent retired branch as the redirect
history does. Records are lost only while the trace domain is off or in reset.
The builder then starts with no open trace and the retired history invalid
(all valid bits clear). The first trace begins at the next address of the
first retired taken branch. Valid bytes return as divergent branches retire,
so traces are queued again after four divergent branches.

Writing the table
^^^^^^^^^^^^^^^^^

For the oldest queued trace the fill unit computes the index hash of its
start and snapshot, reads the rows of all four ways in free bank cycles, each
bank as soon as the arbiter grants it, applies the confidence rules above and
writes one or two rows, again in free bank cycles. A refused bank is retried
in the next cycle.

With every bank free, the fill unit drops no trace while one trace closes
every seven cycles, and drops some at one every six. With a lookup in every
loop, it drops none at one every eight cycles and some at one every seven. A
retire stream that closes traces faster loses the newest ones, and the same
ones on every pass when the stream repeats. For example, a hot loop whose
seven traces close one every two cycles with no lookups keeps one or two of
them out of the table for its whole run, because the newest trace is dropped
at the same point of every pass.

For 64 cycles after the sweep ends, every set is known to hold only entries
written in that window. The fill unit then writes each trace straight into
its length-one way with confidence 0, without a candidate read, so that traces
built during the sweep reach the table within a few cycles of its end.

Loop timing
-----------

The next-fetch loop is two cycles long and runs one lookup per loop.

=========  ===========  =====================================================
Cycle      Domain       Work
=========  ===========  =====================================================
Access     trace        Four trace banks are read, one per way, at the rows
(A)                     latched at the start of the cycle. Read data crosses
                        to the way's compare, tags are compared, the longest
                        hit wins, its history after the trace is formed, and
                        the way mux loads the hit register ``hit_q``. The
                        fallback bank is read and compared in the same cycle.
Select     always-on    ``hit_q`` passes the isolation clamps. Target select
(S)                     picks trace hit, fallback hit or sequential, forms the
                        next address and history and writes the prediction
                        into the FTQ. The index hash of the next address and
                        history drives the bank address pins, which latch at
                        the end of the cycle.
=========  ===========  =====================================================

The budget of the Select cycle at the slow corner, from ``hit_q`` to the bank
address pins, is the block's critical path. To keep it short the Access cycle
computes everything that depends on the entry (the next history, the two
targets, and the next address's low bits), so Select holds only the clamp, a
three-way choice, the hash and the bank address mux.

The loop starts a lookup only when the FTQ has room for its prediction. Trace
banks are read only while the trace domain is ready, its sweep is done, the
clamps are open, and the trace table is enabled. Otherwise the loop runs on
the fallback table and sequential predictions, and the trace banks stay free
for the sweep and fills.

Bank arbitration
^^^^^^^^^^^^^^^^

Each trace bank takes one operation per cycle. Requests rank as follows:
redirect lookup, loop lookup, fill read, fill write. A lookup occupies the
banks that its parities select for the ways with a valid window (at most
four), at the edge that starts Access. Lookups are held off until the sweep
is done, so the sweep never meets one and owns every bank while it runs. A
fill takes a bank only at an edge that starts no lookup. That decision rests
on whether a lookup starts, and not on its valid bits or parities, which
settle late in Select, so the fill unit's state stays off the loop's critical
path. A lookup with no valid window (the newest history byte invalid) reads
no bank but still holds every fill off. All banks share one write-data bus,
so a fill write waits while the sweep runs. A fill read returns its data one
cycle after its grant, through the same read data that the lookup compare
uses.

Redirects
^^^^^^^^^

A redirect is captured in ``redirect_q`` at the end of its cycle (cycle 0).
In cycle 1 a second ``index_hash`` instance hashes its address and history,
the bank arbiter gives its four banks top priority, the loop drops any lookup
in flight, and the FTQ is flushed at the end of the cycle. Cycle 2 is the
redirect's Access and cycle 3 its Select, which writes the first new-path
prediction into the empty FTQ. The prediction is at the fetch port in cycle 4,
four cycles after the redirect. The limit is six.

A transfer at the fetch port in the redirect's own cycle belongs to the old
path. From cycle 1 until the first new-path prediction ``fetch_valid`` is low.

Fetch target queue
^^^^^^^^^^^^^^^^^^

The FTQ holds ``FTQ_DEPTH`` predictions (18 in this implementation; 12 to 18
are accepted) in order. Its head drives the fetch port straight from
registers, so the output budget of 420 ps holds only a clock-to-output delay
and the port's own gating. Throughput does not depend on the depth, which only
sets how far prediction runs ahead of a stalled fetch unit.

Sweep and resume
----------------

``trace_sweep`` writes every row of all eight banks to zero, one row per
cycle in all banks at once. A row advances only when all eight banks have
taken its write. Since lookups are held off the trace banks until the sweep
is done, the sweep takes exactly 256 cycles unless a redirect lookup arrives,
which it never does while the sweep runs.

The resume budget after ``power_good`` rises is:

==============================================  ======
Step                                            Cycles
==============================================  ======
``power_good`` synchronizer                     2
trace-domain reset, clocked                     8
sweep                                           256
``sweep_done`` through the clamp to the loop    2
==============================================  ======

That is 268 cycles, leaving 32 of the 300-cycle limit for the first trace
built during the sweep to be written and hit. The testbench measures the
figure with a program loop whose length it states.

Power intent
------------

Two domains share ground (``VSS``) and run at 0.7 V.

==========  ==============  ============  ================================================
Domain      Supply          Region        Contents
==========  ==============  ============  ================================================
PD_AON      ``VDD``         the rest      everything outside ``trace_domain``
PD_TRACE    ``VDD_TRACE``   PD_TRACE      ``trace_domain``: eight banks, select, fill, sweep
==========  ==============  ============  ================================================

Every output of ``trace_domain`` passes an AND gate of the always-on domain
(instantiated ASAP7 cells in ``isolation_clamp``) whose other input is the
inverse of the clamp control. The gates of the four trace scan outputs also
close outside ``test_mode``, so their other input is low unless ``test_mode``
is set and the clamp control is clear. Inputs of the trace domain need no
clamp. A buffer that the layout adds between a trace-domain output
and its clamp belongs to PD_TRACE, so each clamp is the first always-on load
of its output.

``power_control`` keeps the clamp control and the trace domain's clock and
reset:

* The clamp control is one register, ``clamp_q``, loaded every cycle with
  ``power_isolate`` or not ``domain_ready``, so the isolation request passes
  one register before the clamps and never sits on the loop path. The register
  stands beside the clamps and its path through them is timed in ``func_on``.
* ``power_good`` passes a two-flop synchronizer. When the synchronized value
  falls, ``domain_ready`` clears in the same cycle and the trace clock gate
  closes. When it rises, the clock gate opens at once, the trace-domain reset
  is held for eight clocked cycles, and then ``domain_ready`` sets and the
  sweep starts. Every trace flop has therefore been reset before anything
  leaves the domain.
* A core reset also resets the trace domain.
* In ``test_mode`` the clamp control is the ``power_isolate`` pin, through a
  plain mux, because ``clamp_q`` and ``domain_ready`` are scan flops whose
  contents change during shift.

The power controller must assert ``power_isolate`` at least two cycles before
it removes the supply. If ``power_good`` falls first, the clamps close three
cycles later, and in that window an unknown hit can reach the loop.
Isolation without a power loss only closes the clamps. The trace domain keeps
its contents and keeps filling, and trace predictions return with the first
lookup started after the clamps open. No lookup reads the trace banks while
the clamps are closed, because the loop takes the sweep's done bit from the
clamped outputs. With a redirect in cycle r and a fall of ``power_isolate`` in
cycle r+1, the clamps open in cycle r+2, but the Select of cycle r+3 has no
trace hit, because its lookup in cycle r+1 saw the clamps closed. The first
trace hit after the clamps open is in the Select two cycles later (cycle r+5).

Clocks, resets and modes
------------------------

=========  =========  ============================  ================================
Clock      Port       Period                        Domain
=========  =========  ============================  ================================
core_clk   core_clk   1.111 ns; 10 ns in shift      everything but the AHB bridge
ahb_clk    ahb_clk    2.222 ns; 10 ns in shift      ``ahb_bridge``
=========  =========  ============================  ================================

The two clocks are asynchronous. The trace domain's clock is ``core_clk``
through one ICG on the domain boundary.

``core_reset_n`` and ``ahb_reset_n`` are asynchronous and active low, and
each is synchronized in its own clock domain. ``core_reset_n`` passes a
two-flop synchronizer of scan flops whose output is a synchronous reset,
because no ASAP7 scan flop has an asynchronous reset. ``ahb_reset_n`` clears
the bridge's two-flop synchronizer asynchronously, so the bridge enters reset
when the pin falls, and its release passes the two flops on the clock
(section AHB reset below). If a reset input rises before rising edge 1, the
logic behind it is still reset at edges 1 and 2, and edge 3 is the first at
which its ports take a transfer. A transfer presented at an earlier edge is
not taken.

After a core reset:

* the loop is idle, and ``fetch_valid`` stays low, until the first redirect
  taken at edge 3 or later; there is no default start address;
* both tables are swept before they predict, and the loop runs on sequential
  predictions meanwhile;
* retire records are ignored while the core domain is in reset;
* AHB transfers get an ERROR response while the core domain is in reset.

An AHB reset alone resets only the bridge. A core reset alone leaves the
bridge running. The bridge and the register file use a four-phase
request and acknowledge. The bridge's acknowledge synchronizer resets to one,
and the bridge raises a request only after it has seen the acknowledge low,
so either side can be reset in mid-transfer without a stale acknowledge
ending the next access. The register file's request synchronizer likewise
resets to one, and it serves a request only after it has seen the request
low. A request cut off by an AHB reset can still be served on the core side
after the bridge's reset ends, so the bridge raises no request in the first
four cycles after its reset. That guard holds because every path between the
two clock domains is bounded to one core period (1.111 ns).

An AHB address phase at an edge at which the bridge is in reset gets the
two-cycle ERROR response, which ends at edge 3 or 4 for an address phase at
edge 1 or 2 above. A transfer cut off by an AHB reset while the master still
waits for it gets ERROR too. The core reset must be held low for at least
four core cycles and two ``ahb_clk`` periods, so that the bridge sees it.

=========  =====================================  ==========================
Mode       Case analysis                          Purpose
=========  =====================================  ==========================
func_on    ``scan_enable`` 0, ``test_mode`` 0     main mode; the clamp
                                                  control is timed
func_iso   as func_on, clamp control held at 1    trace domain isolated
shift      ``scan_enable`` 1, ``test_mode`` 1     scan shift at 100 MHz
=========  =====================================  ==========================

Core reset
^^^^^^^^^^

``u_core_reset_synchronizer`` is two plain scan flops that sample
``core_reset_n`` on ``core_clk``. Counting ``core_clk`` edges from the fall,
edge 1 is the first that samples the pin low, the synchronized reset rises
after edge 2, and edge 3 is the first at which the core's registers take
their reset. The ports therefore take transfers at edges 1 and 2 as outside a
reset. At edge 3 the SRAMs and the registers without a reset still load what
edges 1 and 2 prepared. The trace domain is clocked up to edge 3. Its clock
then stops, because the reset clears the power-good synchronizer, and the
domain is reset for eight clocked cycles once the core reset has ended and
``power_good`` has passed its synchronizer again (section Power intent).

The table follows each group of core-side inputs through those edges.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Inputs
     - Taken at edges 1 and 2 into
     - After the core reset
   * - ``redirect_valid``, ``redirect_address``, ``redirect_history``
     - ``redirect_q`` and ``started_q``, and the redirect's address and
       history, which have no reset. A redirect at edge 1 also loads the
       loop's start and history, flushes the FTQ and starts its lookups at
       edge 2.
     - ``redirect_q``, ``started_q`` and the loop's phase registers are
       reset, and a redirect at edge 3 is not taken. A trace lookup already
       registered stays behind the closed clamps until the trace domain's
       reset clears ``way_active_q``. The registers without a reset are used
       only behind those bits and are loaded again by the next redirect.
   * - ``fetch_ready``
     - The FTQ's pointers, counts and head. A transfer can also take place at
       edge 3, where ``fetch_valid`` is still high.
     - The FTQ's pointers, counts and valid bits are reset. The store entries
       and the head data keep old predictions, but the fetch outputs are zero
       while ``fetch_valid`` is low, and the head is loaded again before it
       rises.
   * - ``retire_valid``, ``retire_record``
     - ``retire_valid_q`` and ``retire_record_q``, then the fallback
       trainer's block start and write queue and the trace domain's builder,
       retired history, fill queue and fill engine. The fallback and trace
       banks still take writes up to edge 3.
     - ``retire_valid_q``, the trainer's ``block_start_valid_q`` and queue
       valid bits and the fallback sweep are reset, and the block start is
       not used until a taken branch sets it again. The trace domain keeps
       its state until its own reset, which drops the open trace, invalidates
       the retired history, empties the fill queue and idles the fill engine.
       A fill write still pending can reach its bank at the first edge of
       that reset. Both sweeps then clear every row before any lookup or fill
       read.
   * - ``power_isolate``, ``power_good``
     - ``clamp_q`` and the power-good synchronizer. A fall of ``power_good``
       can already stop the trace clock and set ``trace_reset_q``.
     - ``clamp_q`` is set, so the clamps close, the power-good synchronizer
       is cleared, and ``trace_reset_q`` is set with its count cleared. After
       the reset they follow the pins.
   * - Register-file request from the bridge
     - The request synchronizer, ``armed`` and the acknowledge. A request
       served at edge 1 or 2 writes CONTROL or a counter, or loads the
       response registers, and the counters count the events of both edges.
     - The acknowledge, ``armed``, CONTROL (to 0x00000007), the counters (to
       0, since their gates pass the reset) and the registered events are
       reset, and the request synchronizer is set to one. The response
       registers have no reset but are read by the bridge only after an
       acknowledge. A request still high is served only after it has been
       seen low.

No transfer taken at edges 1 and 2 has an effect that outlasts the core
reset. The SRAMs are the only state that such a transfer changes and that
neither the core reset nor the trace domain's reset after it clears, and
both tables are swept after every core reset before anything reads them
(section Sweep and resume). Every other register without a reset is used
only behind a bit that one of those resets clears, and is loaded again
before it is used. The records and redirects of edges 1 and 2
are lost. A register write served at edge 1 or 2 changes its register for one
or two cycles before the reset undoes it, and the bridge answers it with
OKAY if it sees the acknowledge before the core reset, or else with ERROR.
This follows from the RTL. The bench's core reset test places no redirect in
these two edges.

AHB reset
^^^^^^^^^

From release 1.3 the AHB reset asserts asynchronously and releases on the
clock. Three flops carry the change. Each is a ``DFFASRHQNx1`` whose clear
(RESETN) is ``ahb_reset_n`` and whose set is tied off.

=========================================  ==============================================
Flop                                       D input
=========================================  ==============================================
``u_ahb_reset_synchronizer.first_stage``   tied high
``u_ahb_reset_synchronizer.second_stage``  the first stage
``u_ahb_bridge.request``                   the request logic, low while the bridge is in
                                           reset
=========================================  ==============================================

The synchronizer's output, the inverse of the second stage, is the bridge's
reset. It rises as soon as ``ahb_reset_n`` falls, without a clock edge, and
falls at edge 2 after the rise, so every pulse that clears the flops resets
the whole bridge for at least two edges. The rest of the bridge keeps its
synchronous reset and enters reset at the first edge that the synchronizer's
output reaches in time.

The request flop is cleared by the pin itself rather than masked by the
synchronized reset. A mask would reach the request after the flop's own D,
so a fall just before an edge could still send a request pulse on that edge,
and the crossing to ``core_clk`` would start at a gate that mixes a flop with
a signal cleared by the port. The pin's own wire reaches the request flop's
clear before any path through the synchronizer reaches a bridge D pin or
clock gate enable. At every edge that a bridge flop takes as a reset edge the
request is therefore already low, and the crossing still starts at a flop.
Its D is low while the bridge is in reset, so its release needs no timing.

``DFFASRHQNx1`` is the kit's only flop with an asynchronous clear, and it
has no scan input. The three flops are therefore not scan flops and are left
out of the chains. ``ahb_reset_n`` is a primary input, so the tester holds it
high in shift and controls it in capture. The core reset synchronizer and
everything on the core side are as in release 1.2. The interface guide gives
the minimum low time of ``ahb_reset_n`` and why shorter pulses are not
allowed.

The release of a clear needs no timing where the synchronizer already orders
it, and the constraints cut the removal checks below. The recovery checks at
all three clears keep the bound of one core period that the constraints set
on every asynchronous reset input, because sign-off requires an asynchronous
input to keep a bound, and a bound that is met costs nothing here.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Pin
     - Checks cut
     - Reason
   * - ``u_ahb_reset_synchronizer.first_stage$_DFF_PN0_`` RESETN
     - removal
     - Release is synchronized. The D input is tied high and the bridge sees
       the first stage only through the second, so a release close to an
       edge moves the bridge's release by one edge at most.
   * - ``u_ahb_reset_synchronizer.second_stage$_DFF_PN0_`` RESETN
     - removal
     - Release is synchronized. The D input is the first stage, which is
       still low when the clear releases, so the flop stays low whichever
       comes first.
   * - ``request$_DFFE_PN0P_`` RESETN
     - removal
     - The D input is low while the bridge is in reset, which lasts to edge
       2 after the rise, so the release cannot change the flop.

Sign-off timing leaves OpenSTA's ``sta_preset_clear_arcs_enabled`` off, its
default, and so times no path through a clear arc. The assertion paths would
then pass with nothing timed. The ECO's own timing report
(``eco/scripts/reset_paths.tcl``) sets the variable on the ECO's database and
reports the paths from ``ahb_reset_n`` through the synchronizer's clear arcs
into the bridge's D pins and the enables of its two clock gates, bounded to
one core period like the other asynchronous inputs. It compares the pin's
path to the request flop's clear with them, and the clear must arrive first.
The report fails when it finds no path, as it must on release 1.2's routed
database, whose synchronizer has no clear arc.

Clock gating
^^^^^^^^^^^^

Every group of 8 or more flops that shares one load condition and is not
loaded in every loop has a clock gate of its own, an instance of
``clock_gate`` (one ICG cell). The gated flops take ``d`` or their reset
value at every edge of the gated clock, with no enable mux in front of them.
A gate's enable is the group's load condition, ORed with its domain's
synchronous reset when the group has a reset value, since a closed gate
would otherwise hide the reset from its flops. Every enable is a register, a
short decode of registers or an input port whose budget leaves the gate's
setup met. Every gate has SE on ``scan_enable``.

No flop sits behind two gates. The gates inside the trace domain take the
ungated ``core_clk`` and AND the domain enable (the synchronized
``power_good`` that opens the domain's gate) into their own enable. The
trace domain's other flops stay behind the domain's gate.

Gated groups, by instance below the top (``u_trace_domain`` abbreviated to
``td``):

================================================  =====  ===================================================  ========
Gate                                              Flops  Enable                                               Reset in
================================================  =====  ===================================================  ========
``u_ftq.store_entries[i]``, 17 gates              126    ``write_valid`` and write pointer equal to i         no
``u_register_file.counters[i]``, 9 gates          32     counter's step nonzero or a register write to it     yes
``u_redirect_input.u_redirect_clock_gate``        79     ``redirect_valid`` input, outside reset              no
``u_fallback_table.u_sweep_clock_gate``           9      sweep running                                        yes
``u_fallback_table.u_block_start_clock_gate``     47     a taken branch in the registered retire slots        no
``u_ahb_bridge.u_request_address_clock_gate``     11     address phase taken while idle, outside reset        no
``u_ahb_bridge.u_request_write_data_...``         32     request raised for a write, outside reset            no
``td.fill.queue.entry[i]``, 4 gates               197    fill queue accepts a trace at tail i                 no
``td.fill.engine.way[w]``, 4 gates                128    ``capture_q[w]``                                     no
``td.fill.engine.u_fields_clock_gate``            197    a trace starts                                       no
``td.fill.engine.u_write_clock_gate``             139    Load state                                           no
``td.fill.engine.u_flags_clock_gate``             12     a trace starts, or Compare state                     no
``td.fill.engine.u_confidence_clock_gate``        12     Compare state, no trace starting                     no
``td.sweep.u_row_clock_gate``                     8      sweep steps a row                                    yes
``td.sweep.u_bank_done_clock_gate``               8      sweep running                                        yes
================================================  =====  ===================================================  ========

The flop counts are those of the RTL, 4,284 flops in 45 gates, beside the
trace domain's own gate. The AHB request registers have no reset, and a
request that an AHB reset cuts off can still be served on the core side
afterwards, so their gates stay closed in reset and keep the request.

Groups of 8 or more flops that are not gated:

===================================================  =====  ==============================================
Registers                                            Flops  Reason
===================================================  =====  ==============================================
FTQ head registers and ``head_valid_q``              219    port registers, clocked late against the
                                                            fetch port's output budget
``target_select`` start, history and base            143    next-fetch loop registers, loaded every loop
trace domain lookup registers, ``trace_select`` hit  259    next-fetch loop registers, loaded every loop
fallback ``queue0_q``, ``queue1_q``                  114    load condition depends on this cycle's
                                                            trace hit through the index hash
trace builder open-trace registers (start,           156    load conditions are as late as the data
snapshot, block low, target, slots)                         they load
trace builder input and output stages, history       327    loaded every cycle
``retire_record_q``, ``read_tag_q``, event flags     219    loaded every cycle
``response_read_data``, ``response_error``,          65     crossing receivers, whose enable mux keeps
``ahb_hrdata``                                              the crossing's qualifier in the data path
===================================================  =====  ==============================================

Synchronizers, reset synchronizers and ``power_control`` are never gated.

Test
^^^^

Every flop but the three flops of the AHB reset (section AHB reset) is a
scan flop (ASAP7 ``SDFH``), stitched after placement by location, with the
flops behind one group gate consecutive in their chain, so that a shift path
seldom joins two gates' leaves. No chain ends on a
next-fetch loop register, on a flop with less than a quarter period of setup
slack or on a synchronizer's first stage, and each ends on an allowed flop
near its scan-out port. Chains never leave their power domain: eight always-on chains,
with a lockup latch where a chain passes from one clock to the other, and
four trace-domain chains. Each domain's chains are equal to within one flop,
so the always-on chains shift while the trace domain is off. The trace scan
outputs pass clamps. Every clock gate has SE on ``scan_enable``, so the chains
shift through every gated flop, and in capture the gates work as in
function.

In shift every port has half of the 10 ns tester period each way. The
tester sets ``power_isolate`` before the chains shift and holds it, and it
reaches ``scan_trace_out`` through the scan clamps, so it has 2 ns. In the
functional modes the scan ports have half the core clock period.

Floorplan
---------

The first synthesis gives about 5,500 um2 of standard cells (41,930 cells at
``FTQ_DEPTH`` 18) and 12,640 um2 of SRAM: eight 16.72 x 84 um trace banks and
two 16.72 x 42 um fallback banks. At 54% utilization that needs a core of
about 33,600 um2, so the core is 259.2 x 129.6 um, 2:1 with the long side
east-west.

=====================  ==========================================================
Area                   Contents
=====================  ==========================================================
PD_TRACE               197.9 x 111.8 um against the south edge, east of the west
                       strip: the eight trace banks and all of ``trace_domain``
north band             ``target_select``, the loop's hash and the clamps along
                       the domain boundary, the FTQ and ``redirect_input``
                       near the north pins
west strip             61 um wide: the two fallback banks in its north-west
                       corner, ``fallback_table``, ``ahb_bridge``,
                       ``register_file`` and ``power_control``
=====================  ==========================================================

The trace banks stand in one row as four way pairs. The two banks of a way
face each other across a 12 um channel that holds that way's share of the
compare and select logic. They are turned so that the read data pins lie at
the top, next to the domain boundary and the hit register, and only the
eight-bit row addresses make the long trip from the hash.

The fallback banks stand upright in the north-west corner, flush with the
core's north and west edges, and face each other across a 12 um channel
that holds their compare logic. The band above the trace region is only
17.8 um tall, lower than a 42 um bank, and a bank turned on its side puts
its M4 pins across the M4 tracks, where the router finds no access to
them. Every macro stands so that all its pins lie on M4 tracks, and keeps a
2 um halo free of cells. The west pins stay below the fallback banks.

The pins follow the interfaces: fetch, redirect, ``core_clk`` and
``core_reset_n`` on the north edge, east of the fallback banks, so that
their port buffers stand in full rows rather than in the channel between
the banks; the retire port on the south edge of
the west strip, so that its port buffers and the retire register, which are
always-on cells, start next to always-on rows and never sit in switched
ones; AHB-Lite, power control and test
on the west edge.

Power and clock
^^^^^^^^^^^^^^^

Every row has M1 rails, M5, M6 and M7 carry straps, and M8 and M9 carry one
mesh for each supply. The M7 straps (0.544 um on a 4.8 um pitch) join M6 to
M8, because a via stack from M5 straight to M8 leaves M6 and M7 landing pads
that break the M6 width and V7 enclosure rules. ``VDD_TRACE`` has its own straps over PD_TRACE only, and
``VSS`` is one net joined in metal across both domains. Bumps stand on a
50 um pitch, ``VDD_TRACE`` bumps only over PD_TRACE, and their positions are
given to sign-off as the power sources. The flow connects every cell in
PD_TRACE, taps and later fill included, to ``VDD_TRACE`` by script and
counts them.

Signals route on M1 to M7; M8 and M9 carry power only. One clock tree from
``core_clk`` at the north edge serves both regions, with the trace subtree
behind the domain's clock gate on the boundary and an insertion delay of at
most 350 ps at the slow corner to every sink, SRAM clock pins included.

The tree is built from SLVT buffers (BUFx4, BUFx8 and BUFx12). No repair
before routing may use SLVT. After routing, the threshold-voltage swaps may
take a cell on a path that misses setup to its SLVT twin, which has the
same layout. The clock port and the trace clock gate each drive a
BUFx12 placed at their pins, and the gate is fed by a buffer of its own
from the port, so that the gated branch starts one level below the root.

The flow builds the core clock's trees itself, level by level. Ungated
registers hang on BUFx8 leaves, each at the middle of a cluster of at most
20 registers within 50 um, and the leaves hang on BUFx12 branches at
clusters of at most six within twice that span, up to a root that drives at
most six. A cluster is halved at the middle of the wider side of its box
until it fits. Every leaf then sits near its registers and near the centre
of the leaves that share its branch, at the same depth as every other leaf.
The SRAM clock pins are taken off while the trees are built, and each then
gets a leaf buffer of its own, fed from the net that feeds the nearest
register leaf, behind that leaf's delay buffers. Only the ``ahb_clk`` tree is
left to the tree builder. The latency of a sink is the mean of its early
and late arrivals, as sign-off takes it; the late arrival carries the 5%
derate on top.

Each group gate is placed at the centre of its registers, drives a BUFx12
at its pin and one level of BUFx8 leaves, and is fed from the port through a
tree of the same kind, whose lowest level drives clusters of at most six
gates. Every leaf of the ungated trees and every gate of ``core_clk`` is
then brought by delay buffers to one target arrival at the slow corner, the
75th percentile of their arrivals weighted by registers. The delay buffers
in front of a cluster of gates take what its gate that needs least lacks,
and each leaf and gate then takes what it still lacks, in steps of about
22 ps. A gate's registers aim 11 ps earlier than the target where the setup
slack into them is over 41 ps. The AHB gates hang from the ``ahb_clk`` tree
and take delay buffers of their own, up to the ungated AHB registers. The
tree stage reports every leaf and every gate with its registers, place,
delay buffers and arrival, the gate levels of every register, the port
registers' offsets from the mean arrival and the worst clock pin slew, and
stops when a register sits behind two gates.

The FTQ head data registers hang two more SLVT buffers below their leaves,
about 40 ps later than their neighbours. They capture ``fetch_ready``,
whose input budget counts from the mean clock arrival at the registers,
and they drive the fetch port, whose output budget leaves them time. A
leaf whose late registers arrive more than 40 ps after the mean at either
corner loses one of its late buffers, so that the port registers stay within
the sign-off goal of 50 ps once routed.

Engineering change of release 1.3
---------------------------------

Release 1.3 is a functional ECO on the routed database of release 1.2. The
RTL, constraints, testbench and flow scripts of release 1.2 stay as they are,
so ``make`` rebuilds that database first. The changes to the RTL, constraints
and testbench are patches in ``eco/``, which ``make eco-src`` applies to a
copy under ``build/eco/src``.

A fresh synthesis of the patched RTL would differ from the routed netlist
almost everywhere, with no scan chains, clock tree or repair buffers and new
cell names, and no tool merges a netlist into a placed database. The ECO is
therefore a scripted edit of the routed database (``eco/scripts/``). Its
first step moves every always-on buffer between a trace-domain output and its
clamps into ``PD_TRACE``, inside the region and on ``VDD_TRACE``. It
takes the three scan flops off their chains and removes them, adds the three
``DFFASRHQNx1`` flops with a tie cell each (for the set, and for the first
stage's D), and reconnects the reset, request and scan nets. The flops keep
the output nets of the flops that they replace, so no inverter is added.
Two flops move from longer always-on chains into the chain that lost the
three, between two flops of the same clock close by, so that the chains stay
within one flop of each other. Only the new and the moved cells are
legalized, with every other cell locked.

The touched nets cannot be routed alone. Routed among release 1.2's wires,
with the old guides, the fresh guides of a new global route, or the cells at
the markers moved apart, they left the same 15 router markers at pins beside
them every time. The database also keeps release 1.2's global guides, which
cover the old pins only, and the incremental global router of a new session
routes again no net whose pins stay in their grid cells. The ECO therefore
takes the wires off every signal net and the touched clock nets, routes them
globally from fresh guides and then in detail, with no cell moved. The 732
untouched clock nets keep their wires: routing them again as well moved a
port register of ``core_clk`` 4 ps later and the port skew over its goal.
Where the routed wires put a pin over its slew or capacitance limit, a
repair step buffers that pin, legalizes the new cell alone and routes every
signal net again from fresh guides in the same way, since a buffer's nets
routed among the other wires left router markers too; it counts the pins
again after each round. The database is then filled and extracted. The patched RTL, synthesized again, is the reference against
which sign-off's equivalence check proves the edited netlist.

The ECO has its own sign-off configuration,
``signoff/next_fetch_predictor_eco.toml``, with the same locked limits and
bumps. Its ``[frozen]`` table holds it to release 1.2's routed database
(ports, pins and their order, outline, placement and clock tree), with the
removed and added flops and the moved buffers listed as exceptions, and its
goals bound the cells added, removed and moved and the nets routed again, as
the edit list gives them. ``make signoff`` builds and signs off release 1.2 and then the ECO.
