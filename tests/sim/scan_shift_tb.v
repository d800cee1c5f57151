// Scan shift through every chain, trace domain on and off

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.vh"
  `include "power_off.vh"

  // Tester period 10 ns on both clocks, in phase
  localparam real PERIOD = 10.0;
  localparam integer PHASE_SHIFTS = MAX_LENGTH + 64;
  localparam integer SHIFTS = 3 * PHASE_SHIFTS;
  localparam integer AON_CHAINS = 8;
  localparam integer TRACE_CHAINS = 4;

  reg core_clk = 1'b0;
  reg ahb_clk = 1'b0;
  reg power_isolate = 1'b0;
  reg power_good = 1'b1;
  reg [7:0] scan_aon_in = 8'd0;
  reg [3:0] scan_trace_in = 4'd0;

  wire fetch_valid;
  wire [47:0] fetch_start_address;
  wire [31:0] fetch_history;
  wire [1:0] fetch_source;
  wire fetch_two_blocks;
  wire [5:0] fetch_block_end0;
  wire [5:0] fetch_block_end1;
  wire [47:0] fetch_target0;
  wire [47:0] fetch_target1;
  wire [2:0] fetch_slot_valid;
  wire [2:0] fetch_slot_block;
  wire [17:0] fetch_slot_end;
  wire [5:0] fetch_slot_kind;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [7:0] scan_aon_out;
  wire [3:0] scan_trace_out;

  // Every functional input is held; only the scan pins and clocks move
  next_fetch_predictor dut (
    .core_clk(core_clk),
    .core_reset_n(1'b1),
    .redirect_valid(1'b0),
    .redirect_address(48'd0),
    .redirect_history(32'd0),
    .fetch_valid(fetch_valid),
    .fetch_ready(1'b0),
    .fetch_start_address(fetch_start_address),
    .fetch_history(fetch_history),
    .fetch_source(fetch_source),
    .fetch_two_blocks(fetch_two_blocks),
    .fetch_block_end0(fetch_block_end0),
    .fetch_block_end1(fetch_block_end1),
    .fetch_target0(fetch_target0),
    .fetch_target1(fetch_target1),
    .fetch_slot_valid(fetch_slot_valid),
    .fetch_slot_block(fetch_slot_block),
    .fetch_slot_end(fetch_slot_end),
    .fetch_slot_kind(fetch_slot_kind),
    .retire_valid(2'b00),
    .retire_record(192'd0),
    .ahb_clk(ahb_clk),
    .ahb_reset_n(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .power_isolate(power_isolate),
    .power_good(power_good),
    .scan_enable(1'b1),
    .test_mode(1'b1),
    .scan_aon_in(scan_aon_in),
    .scan_aon_out(scan_aon_out),
    .scan_trace_in(scan_trace_in),
    .scan_trace_out(scan_trace_out)
  );

  wire [11:0] scan_out = {scan_trace_out, scan_aon_out};

  always #(PERIOD / 2.0) begin
    core_clk = ~core_clk;
    ahb_clk = ~ahb_clk;
  end

  // Random bit streams, one per chain
  reg stream [0:CHAINS * SHIFTS - 1];
  integer seed = 11;
  integer chain;
  integer shift;
  integer phase;
  integer phase_start;
  integer length;
  integer failures = 0;
  integer first_known [0:CHAINS - 1];
  integer matched [0:CHAINS - 1];
  integer clamped [0:CHAINS - 1];
  integer errors [0:CHAINS - 1];
  reg expected;
  reg actual;
  reg [11:0] scan_in;

  function automatic string chain_name(input integer number);
    if (chain_is_trace(number))
      return $sformatf("scan_trace_out[%0d]", number - AON_CHAINS);
    return $sformatf("scan_aon_out[%0d]", number);
  endfunction

  function automatic string phase_name(input integer number);
    case (number)
      0: return "on";
      1: return "off";
      default: return "back on";
    endcase
  endfunction

  // Record a mismatch on one chain
  task mismatch;
    input integer number;
    input reg want;
    input reg got;
    begin
      errors[number] = errors[number] + 1;
      failures = failures + 1;
      if (errors[number] <= 3)
        $display("scan shift: %0s trace domain %0s, shift %0d: expected %b, got %b", chain_name(number),
                 phase_name(phase), shift + 1, want, got);
    end
  endtask

  initial begin
    if (CHAINS != AON_CHAINS + TRACE_CHAINS) begin
      $display("SCAN FAIL %0d chains traced, %0d expected", CHAINS, AON_CHAINS + TRACE_CHAINS);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_known[chain] = -1;
      matched[chain] = 0;
      clamped[chain] = 0;
      errors[chain] = 0;
    end
    for (shift = 0; shift < CHAINS * SHIFTS; shift = shift + 1)
      stream[shift] = $random(seed);

    for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
      phase = shift / PHASE_SHIFTS;
      phase_start = phase * PHASE_SHIFTS;

      // Switch the trace domain off, then on again, between two edges
      #(PERIOD / 5.0);
      if (shift == PHASE_SHIFTS) begin
        power_isolate = 1'b1;
        power_good = 1'b0;
        force_trace_flops;
        force_trace_outputs;
        $display("scan shift: trace domain off after %0d shifts, %0d flops and %0d outputs forced unknown", shift,
                 TRACE_FLOPS, TRACE_CLAMPS);
      end
      if (shift == 2 * PHASE_SHIFTS) begin
        release_trace_flops;
        release_trace_outputs;
        power_good = 1'b1;
        power_isolate = 1'b0;
        $display("scan shift: trace domain back on after %0d shifts", shift);
      end

      // Apply this shift's bits, clock them in, and look just before the next edge
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stream[chain * SHIFTS + shift];
      {scan_trace_in, scan_aon_in} = scan_in;
      #(PERIOD * 0.7);

      // A bit applied at shift k leaves a chain of length L after shift k + L - 1
      // The trace chains read 0 while off, and are refilled before they are compared again
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_length(chain);
        actual = scan_out[chain];
        if (first_known[chain] < 0 && actual !== 1'bx)
          first_known[chain] = shift + 1;
        if (chain_is_trace(chain) && phase == 1) begin
          if (actual !== 1'b0)
            mismatch(chain, 1'b0, actual);
          else
            clamped[chain] = clamped[chain] + 1;
        end else if (shift - length + 1 < 0) begin
          if (actual !== 1'bx)
            mismatch(chain, 1'bx, actual);
        end else if (!chain_is_trace(chain) || phase == 0 || shift - length + 1 >= phase_start) begin
          expected = stream[chain * SHIFTS + shift - length + 1] ^ chain_inverts(chain);
          if (actual !== expected)
            mismatch(chain, expected, actual);
          else
            matched[chain] = matched[chain] + 1;
        end
      end
      #(PERIOD * 0.1);
    end

    // Report every chain
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("scan shift: %0s %0d flops, %0s, first known after %0d shifts, %0d bits matched, %0d clamped",
               chain_name(chain), chain_length(chain), chain_inverts(chain) ? "inverting" : "non-inverting",
               first_known[chain], matched[chain], clamped[chain]);
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (first_known[chain] != chain_length(chain)) begin
        failures = failures + 1;
        $display("scan shift: %0s first known after %0d shifts, chain length %0d", chain_name(chain),
                 first_known[chain], chain_length(chain));
      end
    $display("FIGURE shifts %0d", SHIFTS);
    if (failures > 0)
      $display("SCAN FAIL %0d mismatches", failures);
    else
      $display("SCAN PASS %0d chains shifted %0d bits each, trace domain on, off and back on", CHAINS, SHIFTS);
    $finish;
  end

endmodule
