Unit interfaces
===============

The block is built from the units below, one module per file in ``rtl/``.
This guide fixes the ports between units that are designed apart. Inside a
unit the design is free.

=====================  ===========  ==========================================================
Module                 Domain       Contents
=====================  ===========  ==========================================================
next_fetch_predictor   both         top: retire and power registers, units, clamps
redirect_input         always-on    ``redirect_q``, redirect hash, squash of loop and FTQ
target_select          always-on    loop control, trace/fallback/sequential choice, loop hash
index_hash             both         the index hash (combinational)
fallback_table         always-on    two ``fallback_bank`` (256x64), lookup, trainer, sweep
fallback_bank          always-on    wrapper of ``fakeram_256x64``
fetch_target_queue     always-on    the FTQ, parameter ``FTQ_DEPTH``
power_control          always-on    isolation register, power-good synchronizer, trace
                                    reset, trace clock gate and its enable
                                    (``trace_clock_enable``), ``domain_ready``
isolation_clamp        always-on    one ``AND2x2_ASAP7_75t_R`` per ``trace_domain`` output
ahb_bridge             ahb_clk      AHB-Lite slave, request/acknowledge to the registers
register_file          always-on    registers and counters
reset_synchronizer     both         two-flop reset synchronizer
bit_synchronizer       both         two-flop synchronizer of a level
clock_gate             both         wrapper of ``ICGx1_ASAP7_75t_R``
trace_domain           trace        top of the switched domain, kept through synthesis
trace_bank             trace        wrapper of ``fakeram_256x128``
trace_select           trace        way compare, longest match, next history, ``hit_q``
bank_arbiter           trace        per-bank address, enable and write-data muxes
fill_unit              trace        trace builder, retired history, fill queue, table writes
trace_sweep            trace        invalidation of all rows after the domain reset
=====================  ===========  ==========================================================

Conventions
-----------

* One clock input ``clock``; synchronous reset input ``reset``, active high,
  already synchronized. No asynchronous resets.
* A unit with clock-gated register groups also takes ``scan_enable``, the
  test enable of its gates. Inside the trace domain such a unit takes
  ``core_clock`` (the ungated core clock, which its gates use) and
  ``clock_enable`` (the domain enable that opens the domain's gate, ANDed
  into each group gate's enable) beside ``clock``.
* Multi-way buses are flat vectors, way or bank 0 in the low bits (for
  example ``way_index[9*w+8:9*w]``).
* SRAM macros appear only inside ``trace_bank`` and ``fallback_bank``, whose
  ports are ``clock``, ``enable``, ``write``, ``row[7:0]``,
  ``write_data[N-1:0]``, ``read_data[N-1:0]``. Read data appears after the
  rising edge that took the read and holds until the next enabled operation.

index_hash
----------

================  =====  ===  ======================================
Port              Width  Dir  Meaning
================  =====  ===  ======================================
start             47     in   start address bits 47:1
history           32     in   history snapshot
way_index         36     out  four 9-bit way indices
way_valid         4      out  window of way w is valid
start_tag         16     out  start tag
path_tag          48     out  four 12-bit path tags
fallback_index    9      out  fallback index
================  =====  ===  ======================================

trace_domain
------------

All outputs pass ``isolation_clamp`` in the top. Lookup inputs are driven
combinationally from the always-on hashes and are taken at the rising edge
that ends the cycle in which they are valid (the edge that starts Access).

======================  =====  ===  ===========================================================
Port                    Width  Dir  Meaning
======================  =====  ===  ===========================================================
clock                   1      in   gated core clock
core_clock              1      in   ungated core clock, for the register group gates
clock_enable            1      in   domain enable, the synchronized ``power_good``
scan_enable             1      in   test enable of the group gates
reset                   1      in   trace-domain reset
fill_enable             1      in   CONTROL fill enable
loop_valid              1      in   loop lookup at the next edge
loop_way_index          36     in   from the loop's ``index_hash``
loop_way_valid          4      in
loop_start_tag          16     in
loop_path_tag           48     in
loop_start_low          5      in   start address bits 5:1
loop_history            32     in   snapshot at the start address
redirect_valid          1      in   redirect lookup at the next edge (wins over loop)
redirect_way_index      36     in   from the redirect's ``index_hash``
redirect_way_valid      4      in
redirect_start_tag      16     in
redirect_path_tag       48     in
redirect_start_low      5      in
redirect_history        32     in
retire_valid            2      in   registered retire records
retire_record           192    in
hit_valid               1      out  ``hit_q``: a usable trace hit for the lookup of the last
                                    Access cycle; zero in any other cycle
hit_length              2      out  history length of the hit, minus one
hit_two_blocks          1      out
hit_block_end0          6      out
hit_block_end1          6      out
hit_target0             24     out  address bits 24:1
hit_target1             24     out
hit_next_low            24     out  next address bits 24:1 (target 1 or target 0)
hit_slot_valid          3      out
hit_slot_block          3      out
hit_slot_end            18     out
hit_slot_kind           6      out
hit_next_history        32     out  history after the trace
sweep_done              1      out  the sweep has finished since the domain reset
trace_built             1      out  pulse: a trace entered the fill queue
trace_dropped           1      out  pulse: a whole trace was dropped
trace_write             1      out  pulse: the fill unit wrote a row
scan_out                4      out  trace chain outputs (zero until stitching)
======================  =====  ===  ===========================================================

Every ``hit_*`` field is zero when ``hit_valid`` is low. Lookups are ignored
until ``sweep_done`` is high, which gives the sweep every bank cycle.

fill_unit and bank_arbiter
--------------------------

The fill unit presents at most one read per way and one write at a time.
Grants are combinational from the arbiter in the same cycle; a granted read's
data is on the bank's read data in the next cycle.

======================  =====  ===  ===========================================================
Port (fill_unit)        Width  Dir  Meaning
======================  =====  ===  ===========================================================
read_request            8      out  read bank b at the next edge
read_row                32     out  row for way w (bits 8w+7:8w), used by bank 2w or 2w+1
read_grant              8      in   bank b takes the read at this edge
read_data               1024   in   bank b's read data (bits 128b+127:128b)
write_request           1      out  write one row at the next edge
write_bank              3      out
write_row               8      out
write_data              128    out
write_grant             1      in   the write is taken at this edge
sweep_done              1      in   from ``trace_sweep``
======================  =====  ===  ===========================================================

``trace_sweep`` asks for all eight banks with ``sweep_request``, ``sweep_row``
and gets ``sweep_grant[7:0]``; it keeps a done bit per bank for the current
row and advances when all eight are set.

ahb_bridge and register_file
----------------------------

The bridge runs on ``ahb_clk`` and the register file on ``core_clk``. The
request fields are held stable from before ``request`` rises until the
bridge has seen ``acknowledge`` high, and the response fields from before
``acknowledge`` rises until ``request`` has fallen, so each side samples them
only behind its own synchronized copy of the other's handshake bit.

=======================  =====  =============  =============================================
Port                     Width  Dir (bridge)   Meaning
=======================  =====  =============  =============================================
request                  1      out            four-phase request (``ahb_clk`` register)
request_address          10     out            word address, byte address bits 11:2
request_write            1      out
request_write_data       32     out
acknowledge              1      in             four-phase acknowledge (``core_clk`` register)
response_read_data       32     in
response_error           1      in             unmapped address
core_reset_active        1      in             the core domain's synchronous reset (level,
                                               synchronized inside the bridge)
=======================  =====  =============  =============================================

The register file synchronizes ``request`` with a ``bit_synchronizer``; the
bridge synchronizes ``acknowledge`` and ``core_reset_active`` with a
``bit_synchronizer`` whose reset value is one (parameter ``RESET_VALUE``).

Other register_file ports: ``clock``, ``reset``; status inputs
``domain_ready``, ``trace_sweep_done``, ``fallback_sweep_done``,
``clamps_closed``, ``started``; one-cycle event inputs ``predict_trace``,
``predict_fallback``, ``predict_sequential``, ``redirect_taken``,
``trace_built``, ``trace_dropped``, ``trace_write``, ``fallback_write``,
``fallback_dropped``; control outputs ``trace_enable``, ``fallback_enable``,
``fill_enable``; parameter ``FTQ_DEPTH``.

Synchronizers and clock gate
----------------------------

=====================  ===============================================================
Module                 Ports
=====================  ===============================================================
reset_synchronizer     ``clock``, ``reset_n`` (asynchronous, active low), ``reset``
                       (active high, synchronous to ``clock``); two flops
bit_synchronizer       ``clock``, ``reset``, ``data_in``, ``data_out``; parameter
                       ``RESET_VALUE``; two flops
clock_gate             ``clock``, ``enable``, ``test_enable``, ``gated_clock``;
                       instantiates ``ICGx1_ASAP7_75t_R`` (CLK, ENA, SE, GCLK)
=====================  ===============================================================
