Next-fetch predictor interface
==============================

This guide gives what you see at the ports and registers of
``next_fetch_predictor``. Formats of addresses, histories, records and branch
kinds are those of the specification.

Ports
-----

Every port but the two clocks, the two resets and ``power_good`` is
synchronous to one clock, given in the table. All are active high unless the
name ends in ``_n``.

==========================  =====  ====  =========  ============================================
Port                        Width  Dir   Clock      Meaning
==========================  =====  ====  =========  ============================================
core_clk                    1      in    \-         core clock, 900 MHz
core_reset_n                1      in    async      core reset
redirect_valid              1      in    core_clk   a redirect this cycle (no ready)
redirect_address            48     in    core_clk   new fetch address
redirect_history            32     in    core_clk   history after the resolved branch
fetch_valid                 1      out   core_clk   a prediction is offered
fetch_ready                 1      in    core_clk   the fetch unit takes it
fetch_start_address         48     out   core_clk   first byte of block 0
fetch_history               32     out   core_clk   history snapshot at the start address
fetch_source                2      out   core_clk   0 sequential, 1 fallback, 2 trace
fetch_two_blocks            1      out   core_clk   block 1 is present
fetch_block_end0            6      out   core_clk   end offset of block 0, parcels
fetch_block_end1            6      out   core_clk   end offset of block 1, parcels
fetch_target0               48     out   core_clk   start of block 1, or the next address
fetch_target1               48     out   core_clk   next address with two blocks, else 0
fetch_slot_valid            3      out   core_clk   slot i holds a branch (bit i)
fetch_slot_block            3      out   core_clk   block of slot i (bit i)
fetch_slot_end              18     out   core_clk   end offset of slot i (bits 6i+5:6i)
fetch_slot_kind             6      out   core_clk   kind of slot i (bits 2i+1:2i)
retire_valid                2      in    core_clk   record i is valid (bit i)
retire_record               192    in    core_clk   two records, slot 0 in bits 95:0
ahb_clk                     1      in    \-         AHB fabric clock, 450 MHz
ahb_reset_n                 1      in    async      AHB reset
ahb_hsel                    1      in    ahb_clk    AHB-Lite slave select
ahb_haddr                   12     in    ahb_clk    byte address
ahb_htrans                  2      in    ahb_clk    transfer type
ahb_hwrite                  1      in    ahb_clk    write
ahb_hsize                   3      in    ahb_clk    size; only 32-bit (010) is legal
ahb_hwdata                  32     in    ahb_clk    write data
ahb_hready                  1      in    ahb_clk    previous transfer done
ahb_hreadyout               1      out   ahb_clk    this slave is ready
ahb_hresp                   1      out   ahb_clk    ERROR
ahb_hrdata                  32     out   ahb_clk    read data
power_isolate               1      in    core_clk   isolation request
power_good                  1      in    async      VDD_TRACE is up
scan_enable                 1      in    \-         scan shift enable
test_mode                   1      in    \-         test mode
scan_aon_in                 8      in    \-         always-on chain inputs
scan_aon_out                8      out   \-         always-on chain outputs
scan_trace_in               4      in    \-         trace-domain chain inputs
scan_trace_out              4      out   \-         trace-domain chain outputs
==========================  =====  ====  =========  ============================================

While ``fetch_valid`` is low every other ``fetch_*`` output is zero. Outside
the data phase of a read with an OKAY response ``ahb_hrdata`` is zero. The
scan outputs are zero while ``test_mode`` is low, and zero in the RTL,
where the chains are not yet stitched. The trace-domain scan outputs are
also zero while the clamps are closed, which in test mode follows
``power_isolate``.

Redirect
^^^^^^^^

A redirect is taken in every cycle in which ``redirect_valid`` is high and the
core domain is out of reset. It is never refused. The first new-path
prediction is at the fetch port four cycles later (cycle 4 when the redirect
is in cycle 0), whatever the state of the FTQ or the fetch unit.

Fetch
^^^^^

A prediction moves when ``fetch_valid`` and ``fetch_ready`` are both high at
a rising edge. Predictions leave in order, and each one's start address is the
previous one's next address (``fetch_target1`` with two blocks, else
``fetch_target0``), until a redirect. A transfer in the cycle of a redirect is
old-path. ``fetch_valid`` is low from the next cycle until the first
new-path prediction, so the first transfer after a redirect always carries
the redirect's address and history. ``fetch_valid`` does not depend on
``fetch_ready`` in the same cycle.

A block ends at ``start + 2 * end offset``. Slot i belongs to block
``fetch_slot_block[i]`` and ends ``fetch_slot_end`` parcels after that block's
start. Block 0 ends at its last slot or, for a sequential prediction, at the
end of the 64-byte line. A trace prediction holds one to three slots, a
fallback prediction one, and a sequential prediction none. The fields of a
slot whose valid bit is clear are zero, as is ``fetch_block_end1`` with one
block.

Retire
^^^^^^

Records are taken in every cycle in which the core domain is out of reset.
There is no backpressure. Records retired while the trace domain is off or in
reset are lost to the trace table (the fallback trainer still takes them).

Power control
^^^^^^^^^^^^^

``power_isolate`` passes one register (``clamp_q``) before the clamps. The
trace domain's clamps close in the next cycle after it rises, and open in the
next cycle after it falls if the domain is ready. ``power_good`` is
asynchronous. The controller must raise ``power_isolate`` at least two cycles
before ``power_good`` falls, and may lower it in any cycle after
``power_good`` has risen: the clamps stay closed until the trace domain has
been reset and marked ready. Trace predictions return once the sweep is done,
at most 300 cycles after ``power_good`` rises.

AHB-Lite
^^^^^^^^

The slave answers every 32-bit access to a mapped register with OKAY after
wait states, because each access crosses to the core clock. It answers with
the two-cycle ERROR response when the size is not 32 bits, the address is not
mapped, the core domain is in reset, the address phase came while the
bridge was in reset, or an AHB reset cut the transfer off. IDLE and BUSY
transfers get a zero-wait OKAY. Byte address bits 1:0 are ignored. Writes to
read-only registers get OKAY and change nothing. Hold ``core_reset_n`` low
for at least four core cycles and two ``ahb_clk`` periods.

The bridge raises its request to the register file at the edge after the
address phase, or later while it still sees the acknowledge of the previous
access high. An access that closely follows another can therefore have more
wait states than an access to an idle bridge.

AHB reset
^^^^^^^^^

An AHB reset alone resets only the bridge. ``ahb_reset_n`` clears the
bridge's reset synchronizer and its request to the register file directly, so
the bridge enters reset as soon as the pin falls and leaves it on the clock.
Edges here are rising edges of ``ahb_clk``.

The bridge's first reset edge is the first edge at which ``ahb_reset_n`` is
low with its recovery time met. From that edge on the bridge takes no address
phase, raises no request and captures no write data. Its request to the
register file falls with the pin, without waiting for an edge, and stays low
until the reset ends. A request raised before the fall can still be served by
the register file, with the address and write data that the bridge captured
before the reset.

Release is counted from edge 1, the first edge at which the synchronizer
samples ``ahb_reset_n`` high. The bridge is still in reset at edges 1 and 2
and takes an address phase again from edge 3.

Hold ``ahb_reset_n`` low for at least one ``ahb_clk`` period (2.222 ns).
Shorter pulses are not allowed. A shorter pulse can upset the synchronizer's
second stage alone and leave the bridge half reset, with its acknowledge
synchronizer at one while its state machine still waits for the
acknowledge. An outstanding read could then end with OKAY and data that has
not arrived.

=================================================  ==============================================
At an AHB reset                                    Outcome
=================================================  ==============================================
request to the register file high when             dropped at the fall, but the register file can
``ahb_reset_n`` falls                              still serve it, with the address and data
                                                   captured before the reset, before any access
                                                   taken after the reset
transfer in its data phase with ``ahb_hready``      two-cycle ERROR
low at the bridge's first reset edge
transfer in its data phase with ``ahb_hready``      dropped without a response, because the fabric
high at a reset edge                               has ended it in its own reset
address phase at a reset edge                      two-cycle ERROR without a request, ending at
                                                   edge 3 or 4 for an address phase at edge 1 or 2
address phase at edge 3 to 6                       answered as outside a reset, but with the
                                                   request raised at edge 7 or later
=================================================  ==============================================

The bridge raises no request before edge 7, and none before it has seen the
acknowledge low. Its acknowledge synchronizer resets to one and samples the
register file again from edge 3, so the acknowledge of a request cut off by
the reset, which can rise after edge 2, holds the first request back and
never ends the first access. An access whose address phase is at edge 3
therefore has at least three more wait states than an access to an idle
bridge, and returns its own read data or makes its own write.

A write cut off by an AHB reset leaves its register either unchanged or
holding the write's own data. It never writes the ``ahb_hwdata`` that the
fabric drives during its own reset, as release 1.2 could (section Faults of
earlier releases).

Registers
---------

All registers are 32 bits wide, in the core clock domain.

=======  ==================  ====  ==========  ==============================================
Offset   Name                Type  Reset       Contents
=======  ==================  ====  ==========  ==============================================
0x000    ID                  RO    0x4E465031  block identifier
0x004    CONTROL             RW    0x00000007  bit 0 trace enable, bit 1 fallback enable,
                                               bit 2 fill enable, bits 31:3 read as zero
0x008    STATUS              RO    \-          bit 0 domain ready, bit 1 trace sweep done,
                                               bit 2 fallback sweep done, bit 3 clamps
                                               closed, bit 4 started (a redirect was taken)
0x00C    CONFIG              RO    FTQ_DEPTH   bits 4:0 FTQ depth
0x010    TRACE_PREDICTIONS   RW    0           predictions from the trace table
0x014    FALLBACK_PREDICT    RW    0           predictions from the fallback table
0x018    SEQUENTIAL_PREDICT  RW    0           sequential predictions
0x01C    REDIRECTS           RW    0           redirects taken
0x020    TRACES_BUILT        RW    0           traces that entered the fill queue
0x024    TRACES_DROPPED      RW    0           whole traces dropped at a full queue
0x028    TRACE_WRITES        RW    0           rows written by the fill unit
0x02C    FALLBACK_WRITES     RW    0           rows written by the fallback trainer, not
                                               counting the sweep
0x030    FALLBACK_DROPPED    RW    0           fallback writes dropped at a full queue
=======  ==================  ====  ==========  ==============================================

A prediction counts when it enters the FTQ, also when a redirect's flush
drops it in that cycle, and every event reaches its counter one cycle after it
happens. The counters wrap. Writing a counter sets it to the written value.
Clearing a CONTROL enable stops that function from the next cycle: trace
enable holds the loop off the trace banks, fallback enable turns off fallback
hits, fill enable stops the fill unit taking records (an open trace is then
discarded and the retired history marked invalid, as for lost records, while
traces already in the fill queue are still written). Setting an enable again
restarts its function from the next cycle.

TRACES_BUILT, TRACES_DROPPED, TRACE_WRITES and STATUS bit 1 come from the
trace domain through the clamps. While the clamps are closed the three
counters miss their events, although isolation without a power loss keeps
filling the trace table, and bit 1 reads 0 even when the sweep is done. In
normal operation STATUS therefore reads 0x1D while the block is isolated.

Where requests meet
-------------------

==============================================  ==============================================
Requests                                        Outcome
==============================================  ==============================================
redirect and loop lookup in one cycle           the redirect wins; the loop's lookup is
                                                dropped and its phase restarts
redirect and a prediction entering the FTQ      the prediction is dropped with the flush
                                                and still counts
redirect while the FTQ is full                  the FTQ is flushed; the redirect is served
redirect in a cycle with a fetch transfer       the transfer is old-path and completes
lookup, fill read, fill write on a bank         redirect lookup, loop lookup, fill read,
                                                fill write, in that order; a fill waits for
                                                an edge with no lookup and retries
fill read and write of one set                  never in one cycle; a fill finishes its reads
                                                before it writes, and a later trace's read
                                                of the same set follows the write
lookup and fill write of one row in one cycle   impossible: one operation per bank per cycle
lookup after a fill write of its row            the lookup sees the new row
AHB write and counter increment in one cycle    the write wins; that increment is lost
AHB read and counter increment in one cycle     the read returns the value before the
                                                increment
isolation and power-good in either order        clamps close on the first of isolation
                                                requested or power-good low; they open
                                                only when both allow
==============================================  ==============================================

Faults of earlier releases
--------------------------

=======  ================================================  ============
Release  Fault                                             Corrected in
=======  ================================================  ============
1.2      A write cut off by an AHB reset could be made     1.3
         with the fabric's reset-time ``ahb_hwdata``.
=======  ================================================  ============

In release 1.2 the AHB reset synchronizer sampled ``ahb_reset_n`` on the
clock, so the bridge entered reset two edges after the first edge that
sampled the pin low, and in those two edges it still took address phases,
raised requests and captured ``ahb_hwdata``. Take a write whose address phase
came before the fall while the bridge was still holding its request back (on
the settle count or the previous acknowledge). The bridge could raise that
request in the two edges after the fall, with the ``ahb_hwdata`` that the
fabric drives in its own reset, and the register file then wrote that value
into the addressed register. The release 1.2 interface guide described this
window as behaviour. It breaks the rule that no port takes a transfer while
the logic behind it is in reset, so it is listed here as a fault of release
1.2. The bench test ``ahb_reset_window`` (run as
``test=ahb_reset,ahb_reset_window``) drives this case.
