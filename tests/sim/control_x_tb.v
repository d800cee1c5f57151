// Unknown control outputs after reset

`timescale 1ns/1ps

module control_x_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real AHB_PERIOD = 2.222;
  localparam integer RESET_CYCLES = 8;
  localparam integer RUN_CYCLES = 900;

  // Checking starts at the fourth edge of each clock: the resets are low
  // from time zero and act at the third edge, after their synchronizers
  localparam integer FIRST_CHECKED = 4;

  reg core_clk = 1'b0;
  reg ahb_clk = 1'b0;
  reg core_reset_n = 1'b0;
  reg ahb_reset_n = 1'b0;
  reg redirect_valid = 1'b0;
  reg [47:0] redirect_address = 48'd0;
  reg [31:0] redirect_history = 32'd0;
  reg fetch_ready = 1'b0;
  reg [1:0] retire_valid = 2'b00;
  reg [191:0] retire_record = 192'd0;
  reg ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 12'd0;
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'b010;
  reg [31:0] ahb_hwdata = 32'd0;
  reg power_isolate = 1'b0;
  reg power_good = 1'b1;
  reg scan_enable = 1'b0;
  reg test_mode = 1'b0;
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
  wire ahb_hready = ahb_hreadyout;

  next_fetch_predictor dut (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .redirect_valid(redirect_valid),
    .redirect_address(redirect_address),
    .redirect_history(redirect_history),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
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
    .retire_valid(retire_valid),
    .retire_record(retire_record),
    .ahb_clk(ahb_clk),
    .ahb_reset_n(ahb_reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .power_isolate(power_isolate),
    .power_good(power_good),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_aon_in(scan_aon_in),
    .scan_aon_out(scan_aon_out),
    .scan_trace_in(scan_trace_in),
    .scan_trace_out(scan_trace_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.377;
    forever #(AHB_PERIOD / 2.0) ahb_clk = ~ahb_clk;
  end

  integer core_cycle = 0;
  integer ahb_cycle = 0;
  integer core_checked = 0;
  integer ahb_checked = 0;
  integer failures = 0;
  integer redirects = 0;
  integer reads = 0;
  integer fetches = 0;
  integer seed = 7;

  // Report an unknown control output
  task report;
    input [8*24-1:0] name;
    input integer cycle;
    begin
      failures = failures + 1;
      if (failures <= 10)
        $display("control x: %0s unknown at cycle %0d", name, cycle);
    end
  endtask

  // Check the core-clock controls (fetch_valid, fetch_slot_valid) and drive the core inputs
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    #(CORE_PERIOD / 8.0);
    if (core_cycle >= FIRST_CHECKED) begin
      core_checked = core_checked + 1;
      if (^fetch_valid === 1'bx)
        report("fetch_valid", core_cycle);
      if (^fetch_slot_valid === 1'bx)
        report("fetch_slot_valid", core_cycle);
    end
    if (fetch_valid === 1'b1 && fetch_ready)
      fetches = fetches + 1;

    if (core_cycle == RESET_CYCLES)
      core_reset_n = 1'b1;

    // Redirect now and then
    redirect_valid = core_cycle > RESET_CYCLES && ($random(seed) % 40 == 0 || core_cycle % 150 == 20);
    redirect_address = {$random(seed), $random(seed)} & 48'hFFFF_FFFF_FFFE;
    redirect_history = $random(seed);
    if (redirect_valid)
      redirects = redirects + 1;

    fetch_ready = $random(seed) % 4 != 0;
    retire_valid = $random(seed);
    retire_record = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};

    // Isolate the trace domain for a while
    power_isolate = core_cycle >= 600 && core_cycle < 660;
  end

  // Check the AHB controls (ahb_hreadyout, ahb_hresp)
  always @(posedge ahb_clk) begin
    ahb_cycle = ahb_cycle + 1;
    #(AHB_PERIOD / 8.0);
    if (ahb_cycle >= FIRST_CHECKED) begin
      ahb_checked = ahb_checked + 1;
      if (^ahb_hreadyout === 1'bx)
        report("ahb_hreadyout", ahb_cycle);
      if (^ahb_hresp === 1'bx)
        report("ahb_hresp", ahb_cycle);
    end
    if (ahb_cycle == RESET_CYCLES / 2)
      ahb_reset_n = 1'b1;
  end

  // Read ID, STATUS, TRACE_PREDICTIONS, REDIRECTS, an unmapped word and CONTROL
  reg [11:0] read_map [0:5];

  initial begin
    read_map[0] = 12'h000;
    read_map[1] = 12'h008;
    read_map[2] = 12'h010;
    read_map[3] = 12'h01C;
    read_map[4] = 12'h034;
    read_map[5] = 12'h004;
  end

  // Read one register as a simple AHB-Lite master
  task ahb_read;
    input [11:0] address;
    integer waited;
    begin
      @(posedge ahb_clk);
      #(AHB_PERIOD / 4.0);
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      @(posedge ahb_clk);
      #(AHB_PERIOD / 4.0);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      waited = 0;
      while (ahb_hreadyout !== 1'b1 && waited < 64) begin
        @(posedge ahb_clk);
        #(AHB_PERIOD / 4.0);
        waited = waited + 1;
      end
      if (ahb_hreadyout === 1'b1)
        reads = reads + 1;
      else
        report("ahb_hreadyout (no end)", ahb_cycle);
    end
  endtask

  // Run the reads, then stop
  integer i;

  initial begin
    repeat (RESET_CYCLES + 2) @(posedge ahb_clk);
    for (i = 0; i < 24; i = i + 1) begin
      ahb_read(read_map[i % 6]);
      repeat (i % 5) @(posedge ahb_clk);
    end
    wait (core_cycle >= RUN_CYCLES);
    $display("FIGURE core_cycles_checked %0d", core_checked);
    $display("FIGURE ahb_cycles_checked %0d", ahb_checked);
    $display("control x: %0d redirects, %0d fetch transfers, %0d AHB reads", redirects, fetches, reads);
    if (failures > 0)
      $display("CONTROL X FAIL %0d unknown control outputs", failures);
    else if (redirects == 0 || fetches == 0 || reads == 0)
      $display("CONTROL X FAIL the stimulus did not reach the block");
    else
      $display("CONTROL X PASS fetch_valid, fetch_slot_valid, ahb_hreadyout and ahb_hresp known in %0d core and %0d AHB cycles",
               core_checked, ahb_checked);
    $finish;
  end

endmodule
