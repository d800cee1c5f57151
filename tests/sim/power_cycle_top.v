// Trace domain power-off model and output monitor

`timescale 1ns/1ps

module power_cycle_top;

  `include "power_off.vh"

  // Block outputs by clock
  wire [233:0] core_outputs = {
    next_fetch_predictor_tb.fetch_valid,
    next_fetch_predictor_tb.fetch_start_address,
    next_fetch_predictor_tb.fetch_history,
    next_fetch_predictor_tb.fetch_source,
    next_fetch_predictor_tb.fetch_two_blocks,
    next_fetch_predictor_tb.fetch_block_end0,
    next_fetch_predictor_tb.fetch_block_end1,
    next_fetch_predictor_tb.fetch_target0,
    next_fetch_predictor_tb.fetch_target1,
    next_fetch_predictor_tb.fetch_slot_valid,
    next_fetch_predictor_tb.fetch_slot_block,
    next_fetch_predictor_tb.fetch_slot_end,
    next_fetch_predictor_tb.fetch_slot_kind,
    next_fetch_predictor_tb.scan_aon_out,
    next_fetch_predictor_tb.scan_trace_out
  };

  wire [33:0] ahb_outputs = {
    next_fetch_predictor_tb.ahb_hreadyout,
    next_fetch_predictor_tb.ahb_hresp,
    next_fetch_predictor_tb.ahb_hrdata
  };

  // Name the unknown outputs of one clock
  function automatic string unknown_names(input bit ahb);
    string names = "";
    if (ahb) begin
      if ($isunknown(next_fetch_predictor_tb.ahb_hreadyout)) names = {names, " ahb_hreadyout"};
      if ($isunknown(next_fetch_predictor_tb.ahb_hresp)) names = {names, " ahb_hresp"};
      if ($isunknown(next_fetch_predictor_tb.ahb_hrdata))
        names = {names, $sformatf(" ahb_hrdata=%h", next_fetch_predictor_tb.ahb_hrdata)};
      return names;
    end
    if ($isunknown(next_fetch_predictor_tb.fetch_valid)) names = {names, " fetch_valid"};
    if ($isunknown(next_fetch_predictor_tb.fetch_start_address)) names = {names, " fetch_start_address"};
    if ($isunknown(next_fetch_predictor_tb.fetch_history)) names = {names, " fetch_history"};
    if ($isunknown(next_fetch_predictor_tb.fetch_source)) names = {names, " fetch_source"};
    if ($isunknown(next_fetch_predictor_tb.fetch_two_blocks)) names = {names, " fetch_two_blocks"};
    if ($isunknown(next_fetch_predictor_tb.fetch_block_end0)) names = {names, " fetch_block_end0"};
    if ($isunknown(next_fetch_predictor_tb.fetch_block_end1)) names = {names, " fetch_block_end1"};
    if ($isunknown(next_fetch_predictor_tb.fetch_target0)) names = {names, " fetch_target0"};
    if ($isunknown(next_fetch_predictor_tb.fetch_target1)) names = {names, " fetch_target1"};
    if ($isunknown(next_fetch_predictor_tb.fetch_slot_valid)) names = {names, " fetch_slot_valid"};
    if ($isunknown(next_fetch_predictor_tb.fetch_slot_block)) names = {names, " fetch_slot_block"};
    if ($isunknown(next_fetch_predictor_tb.fetch_slot_end)) names = {names, " fetch_slot_end"};
    if ($isunknown(next_fetch_predictor_tb.fetch_slot_kind)) names = {names, " fetch_slot_kind"};
    if ($isunknown(next_fetch_predictor_tb.scan_aon_out))
      names = {names, $sformatf(" scan_aon_out=%b", next_fetch_predictor_tb.scan_aon_out)};
    if ($isunknown(next_fetch_predictor_tb.scan_trace_out))
      names = {names, $sformatf(" scan_trace_out=%b", next_fetch_predictor_tb.scan_trace_out)};
    return names;
  endfunction

  // Checking starts at the fourth edge of each clock, once the resets held
  // from time zero have passed their synchronizers and acted
  localparam integer FIRST_CHECKED = 4;

  integer core_checked = 0;
  integer ahb_checked = 0;
  integer unknown_cycles = 0;
  integer off_periods = 0;
  integer off_cycles = 0;
  integer leaks = 0;
  integer unknown_flops = 0;
  reg powered = 1'b1;
  string first_unknown = "";

  // Cut the trace domain's supply with power_good
  always @(negedge next_fetch_predictor_tb.power_good) begin
    force_trace_outputs;
    corrupt_trace_state;
    powered = 1'b0;
    off_periods = off_periods + 1;
    $display("power model: trace domain off at %0.3f ns, %0d outputs forced unknown, state of %0d flops and %0d memories lost",
             $realtime, TRACE_CLAMPS, TRACE_FLOPS, TRACE_MEMORIES);
  end

  // Bring it back with its state unknown, so that only its reset and sweep recover it
  always @(posedge next_fetch_predictor_tb.power_good) begin
    if (!powered) begin
      corrupt_trace_state;
      release_trace_outputs;
      powered = 1'b1;
      #0.05;
      unknown_flops = unknown_trace_flops(1'b0);
      $display("power model: trace domain on at %0.3f ns, %0d of %0d trace flops unknown", $realtime, unknown_flops,
               TRACE_FLOPS);
    end
  end

  // Check the core-clock outputs and the forces in every core cycle
  always @(next_fetch_predictor_tb.core_tick) begin
    if (next_fetch_predictor_tb.cycle >= FIRST_CHECKED) begin
      core_checked = core_checked + 1;
      if ($isunknown(core_outputs)) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles == 1)
          first_unknown = $sformatf("cycle %0d:%s", next_fetch_predictor_tb.cycle, unknown_names(1'b0));
        if (unknown_cycles <= 10)
          $display("MONITOR unknown core-clock output at cycle %0d%s:%s", next_fetch_predictor_tb.cycle,
                   powered ? "" : " (trace domain off)", unknown_names(1'b0));
      end
    end
    if (!powered) begin
      off_cycles = off_cycles + 1;
      if (unknown_trace_outputs(1'b0) != TRACE_CLAMPS) begin
        leaks = leaks + 1;
        if (leaks <= 5)
          $display("MONITOR only %0d of %0d trace domain outputs unknown while off", unknown_trace_outputs(1'b0),
                   TRACE_CLAMPS);
      end
    end
  end

  // Check the AHB outputs in every AHB cycle
  always @(next_fetch_predictor_tb.ahb_tick) begin
    if (next_fetch_predictor_tb.ahb_cycle >= FIRST_CHECKED) begin
      ahb_checked = ahb_checked + 1;
      if ($isunknown(ahb_outputs)) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles == 1)
          first_unknown = $sformatf("AHB cycle %0d:%s", next_fetch_predictor_tb.ahb_cycle, unknown_names(1'b1));
        if (unknown_cycles <= 10)
          $display("MONITOR unknown AHB output at AHB cycle %0d%s:%s", next_fetch_predictor_tb.ahb_cycle,
                   powered ? "" : " (trace domain off)", unknown_names(1'b1));
      end
    end
  end

  // Report the monitor's verdict when the bench finishes
  final begin
    $display("FIGURE monitor_core_cycles %0d", core_checked);
    $display("FIGURE monitor_ahb_cycles %0d", ahb_checked);
    $display("FIGURE off_cycles %0d", off_cycles);
    $display("FIGURE unknown_flops_at_power_on %0d of %0d", unknown_flops, TRACE_FLOPS);
    if (unknown_cycles > 0)
      $display("MONITOR FAIL %0d cycles with an unknown block output, first at %s", unknown_cycles, first_unknown);
    else if (off_periods == 0 || off_cycles == 0)
      $display("MONITOR FAIL the trace domain was never powered off");
    else if (leaks > 0)
      $display("MONITOR FAIL the power-off forces did not hold in %0d cycles", leaks);
    else if (unknown_flops != TRACE_FLOPS)
      $display("MONITOR FAIL only %0d of %0d trace flops unknown at power-on", unknown_flops, TRACE_FLOPS);
    else
      $display("MONITOR PASS %0d core and %0d AHB cycles without an unknown output, %0d power-off periods",
               core_checked, ahb_checked, off_periods);
  end

endmodule
