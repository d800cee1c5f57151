// Next-fetch predictor

module next_fetch_predictor #(
    parameter FTQ_DEPTH = 18
) (
    input  wire         core_clk,
    input  wire         core_reset_n,

    // Redirect
    input  wire         redirect_valid,
    // Instructions are parcel aligned, so address bit 0 is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]  redirect_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  redirect_history,

    // Fetch
    output wire         fetch_valid,
    input  wire         fetch_ready,
    output wire [47:0]  fetch_start_address,
    output wire [31:0]  fetch_history,
    output wire [1:0]   fetch_source,
    output wire         fetch_two_blocks,
    output wire [5:0]   fetch_block_end0,
    output wire [5:0]   fetch_block_end1,
    output wire [47:0]  fetch_target0,
    output wire [47:0]  fetch_target1,
    output wire [2:0]   fetch_slot_valid,
    output wire [2:0]   fetch_slot_block,
    output wire [17:0]  fetch_slot_end,
    output wire [5:0]   fetch_slot_kind,

    // Retire
    input  wire [1:0]   retire_valid,
    input  wire [191:0] retire_record,

    // AHB-Lite
    input  wire         ahb_clk,
    input  wire         ahb_reset_n,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,

    // Power
    input  wire         power_isolate,
    input  wire         power_good,

    // Test
    input  wire         scan_enable,
    input  wire         test_mode,
    // The scan inputs stay open until the chains are stitched.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_aon_in,
    input  wire [3:0]   scan_trace_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_aon_out,
    output wire [3:0]   scan_trace_out
);

    // Synchronize the resets
    wire core_reset;
    wire ahb_reset;

    reset_synchronizer u_core_reset_synchronizer (
        .clock(core_clk),
        .reset_n(core_reset_n),
        .reset(core_reset)
    );

    reset_synchronizer u_ahb_reset_synchronizer (
        .clock(ahb_clk),
        .reset_n(ahb_reset_n),
        .reset(ahb_reset)
    );

    // Register the retire records
    reg [1:0]   retire_valid_q;
    reg [191:0] retire_record_q;

    always @(posedge core_clk) begin
        if (core_reset) begin
            retire_valid_q <= 2'b00;
        end else begin
            retire_valid_q <= retire_valid;
        end
    end

    always @(posedge core_clk) begin
        retire_record_q <= retire_record;
    end

    // Control the trace domain power
    wire trace_clock;
    wire trace_clock_enable;
    wire trace_reset;
    wire domain_ready;
    wire clamp;

    power_control u_power_control (
        .clock(core_clk),
        .reset(core_reset),
        .test_mode(test_mode),
        .scan_enable(scan_enable),
        .power_isolate(power_isolate),
        .power_good(power_good),
        .trace_clock(trace_clock),
        .trace_clock_enable(trace_clock_enable),
        .trace_reset(trace_reset),
        .domain_ready(domain_ready),
        .clamp(clamp)
    );

    // Register file controls
    wire trace_enable;
    wire fallback_enable;
    wire fill_enable;

    // Lookups into the trace domain
    wire        loop_valid;
    wire [35:0] loop_way_index;
    wire [3:0]  loop_way_valid;
    wire [15:0] loop_start_tag;
    wire [47:0] loop_path_tag;
    wire [4:0]  loop_start_low;
    wire [31:0] loop_history;
    wire        loop_fallback_valid;
    wire [8:0]  loop_fallback_index;

    wire        redirect_lookup_valid;
    wire [35:0] redirect_way_index;
    wire [3:0]  redirect_way_valid;
    wire [15:0] redirect_start_tag;
    wire [47:0] redirect_path_tag;
    wire [4:0]  redirect_start_low;
    wire [31:0] redirect_lookup_history;
    wire [8:0]  redirect_fallback_index;

    // Trace domain outputs, before the clamps
    wire        raw_hit_valid;
    wire [1:0]  raw_hit_length;
    wire        raw_hit_two_blocks;
    wire [5:0]  raw_hit_block_end0;
    wire [5:0]  raw_hit_block_end1;
    wire [23:0] raw_hit_target0;
    wire [23:0] raw_hit_target1;
    wire [23:0] raw_hit_next_low;
    wire [2:0]  raw_hit_slot_valid;
    wire [2:0]  raw_hit_slot_block;
    wire [17:0] raw_hit_slot_end;
    wire [5:0]  raw_hit_slot_kind;
    wire [31:0] raw_hit_next_history;
    wire        raw_sweep_done;
    wire        raw_trace_built;
    wire        raw_trace_dropped;
    wire        raw_trace_write;
    wire [3:0]  raw_scan_out;

    trace_domain u_trace_domain (
        .clock(trace_clock),
        .core_clock(core_clk),
        .clock_enable(trace_clock_enable),
        .scan_enable(scan_enable),
        .reset(trace_reset),
        .fill_enable(fill_enable),
        .loop_valid(loop_valid),
        .loop_way_index(loop_way_index),
        .loop_way_valid(loop_way_valid),
        .loop_start_tag(loop_start_tag),
        .loop_path_tag(loop_path_tag),
        .loop_start_low(loop_start_low),
        .loop_history(loop_history),
        .redirect_valid(redirect_lookup_valid),
        .redirect_way_index(redirect_way_index),
        .redirect_way_valid(redirect_way_valid),
        .redirect_start_tag(redirect_start_tag),
        .redirect_path_tag(redirect_path_tag),
        .redirect_start_low(redirect_start_low),
        .redirect_history(redirect_lookup_history),
        .retire_valid(retire_valid_q),
        .retire_record(retire_record_q),
        .hit_valid(raw_hit_valid),
        .hit_length(raw_hit_length),
        .hit_two_blocks(raw_hit_two_blocks),
        .hit_block_end0(raw_hit_block_end0),
        .hit_block_end1(raw_hit_block_end1),
        .hit_target0(raw_hit_target0),
        .hit_target1(raw_hit_target1),
        .hit_next_low(raw_hit_next_low),
        .hit_slot_valid(raw_hit_slot_valid),
        .hit_slot_block(raw_hit_slot_block),
        .hit_slot_end(raw_hit_slot_end),
        .hit_slot_kind(raw_hit_slot_kind),
        .hit_next_history(raw_hit_next_history),
        .sweep_done(raw_sweep_done),
        .trace_built(raw_trace_built),
        .trace_dropped(raw_trace_dropped),
        .trace_write(raw_trace_write),
        .scan_out(raw_scan_out)
    );

    // Clamp every trace domain output
    localparam CLAMP_WIDTH = 154;

    wire        hit_valid;
    wire        hit_two_blocks;
    wire [5:0]  hit_block_end0;
    wire [5:0]  hit_block_end1;
    wire [23:0] hit_target0;
    wire [23:0] hit_target1;
    wire [23:0] hit_next_low;
    wire [2:0]  hit_slot_valid;
    wire [2:0]  hit_slot_block;
    wire [17:0] hit_slot_end;
    wire [5:0]  hit_slot_kind;
    wire [31:0] hit_next_history;
    wire        trace_sweep_done;
    wire        trace_built;
    wire        trace_dropped;
    wire        trace_write;

    // The hit length has no user outside the trace domain
    wire [1:0]  hit_length_unused;

    isolation_clamp #(
        .WIDTH(CLAMP_WIDTH)
    ) u_isolation_clamp (
        .clamp(clamp),
        .data_in({
            raw_hit_valid,
            raw_hit_length,
            raw_hit_two_blocks,
            raw_hit_block_end0,
            raw_hit_block_end1,
            raw_hit_target0,
            raw_hit_target1,
            raw_hit_next_low,
            raw_hit_slot_valid,
            raw_hit_slot_block,
            raw_hit_slot_end,
            raw_hit_slot_kind,
            raw_hit_next_history,
            raw_sweep_done,
            raw_trace_built,
            raw_trace_dropped,
            raw_trace_write
        }),
        .data_out({
            hit_valid,
            hit_length_unused,
            hit_two_blocks,
            hit_block_end0,
            hit_block_end1,
            hit_target0,
            hit_target1,
            hit_next_low,
            hit_slot_valid,
            hit_slot_block,
            hit_slot_end,
            hit_slot_kind,
            hit_next_history,
            trace_sweep_done,
            trace_built,
            trace_dropped,
            trace_write
        })
    );

    // Clamp the trace scan outputs, and hold them low outside test mode
    // A chain can end on a flop without a reset, which would show an
    // unknown value at the port in functional mode.
    wire scan_clamp = clamp | ~test_mode;

    isolation_clamp #(
        .WIDTH(4)
    ) u_isolation_clamp_scan (
        .clamp(scan_clamp),
        .data_in(raw_scan_out),
        .data_out(scan_trace_out)
    );

    // Take redirects
    wire        fetch_hold;
    wire        squash;
    wire [46:0] squash_start;
    wire [31:0] squash_history;
    wire        started;

    redirect_input u_redirect_input (
        .clock(core_clk),
        .reset(core_reset),
        .scan_enable(scan_enable),
        .redirect_valid(redirect_valid),
        .redirect_address(redirect_address[47:1]),
        .redirect_history(redirect_history),
        .trace_enable(trace_enable),
        .trace_sweep_done(trace_sweep_done),
        .fetch_hold(fetch_hold),
        .squash(squash),
        .squash_start(squash_start),
        .squash_history(squash_history),
        .started(started),
        .lookup_valid(redirect_lookup_valid),
        .lookup_way_index(redirect_way_index),
        .lookup_way_valid(redirect_way_valid),
        .lookup_start_tag(redirect_start_tag),
        .lookup_path_tag(redirect_path_tag),
        .lookup_start_low(redirect_start_low),
        .lookup_history(redirect_lookup_history),
        .lookup_fallback_index(redirect_fallback_index)
    );

    // Look up the fallback table and train it from the retire records
    wire        fallback_hit;
    wire [5:0]  fallback_end;
    wire [1:0]  fallback_kind;
    wire [23:0] fallback_target;
    wire        fallback_sweep_done;
    wire        fallback_write;
    wire [1:0]  fallback_dropped;

    fallback_table u_fallback_table (
        .clock(core_clk),
        .reset(core_reset),
        .scan_enable(scan_enable),
        .fallback_enable(fallback_enable),
        .lookup_valid(loop_fallback_valid),
        .lookup_index(loop_fallback_index),
        .lookup_tag(loop_start_tag),
        .redirect_valid(squash),
        .redirect_index(redirect_fallback_index),
        .redirect_tag(redirect_start_tag),
        .retire_valid(retire_valid_q),
        .retire_record(retire_record_q),
        .hit(fallback_hit),
        .hit_end(fallback_end),
        .hit_kind(fallback_kind),
        .hit_target(fallback_target),
        .sweep_done(fallback_sweep_done),
        .write_event(fallback_write),
        .drop_count(fallback_dropped)
    );

    // Run the next-fetch loop
    wire        ftq_room_one;
    wire        ftq_room_two;
    wire        prediction_valid;
    wire [46:0] prediction_start;
    wire [31:0] prediction_history;
    wire [1:0]  prediction_source;
    wire        prediction_two_blocks;
    wire [5:0]  prediction_block_end0;
    wire [5:0]  prediction_block_end1;
    wire [46:0] prediction_target0;
    wire        prediction_target0_carry;
    wire [46:0] prediction_target1;
    wire [2:0]  prediction_slot_valid;
    wire [2:0]  prediction_slot_block;
    wire [17:0] prediction_slot_end;
    wire [5:0]  prediction_slot_kind;
    wire        predict_trace;
    wire        predict_fallback;
    wire        predict_sequential;

    target_select u_target_select (
        .clock(core_clk),
        .reset(core_reset),
        .squash(squash),
        .squash_start(squash_start),
        .squash_history(squash_history),
        .trace_enable(trace_enable),
        .trace_sweep_done(trace_sweep_done),
        .ftq_room_one(ftq_room_one),
        .ftq_room_two(ftq_room_two),
        .hit_valid(hit_valid),
        .hit_two_blocks(hit_two_blocks),
        .hit_block_end0(hit_block_end0),
        .hit_block_end1(hit_block_end1),
        .hit_target0(hit_target0),
        .hit_target1(hit_target1),
        .hit_next_low(hit_next_low),
        .hit_slot_valid(hit_slot_valid),
        .hit_slot_block(hit_slot_block),
        .hit_slot_end(hit_slot_end),
        .hit_slot_kind(hit_slot_kind),
        .hit_next_history(hit_next_history),
        .fallback_hit(fallback_hit),
        .fallback_end(fallback_end),
        .fallback_kind(fallback_kind),
        .fallback_target(fallback_target),
        .loop_valid(loop_valid),
        .loop_way_index(loop_way_index),
        .loop_way_valid(loop_way_valid),
        .loop_start_tag(loop_start_tag),
        .loop_path_tag(loop_path_tag),
        .loop_start_low(loop_start_low),
        .loop_history(loop_history),
        .loop_fallback_valid(loop_fallback_valid),
        .loop_fallback_index(loop_fallback_index),
        .prediction_valid(prediction_valid),
        .prediction_start(prediction_start),
        .prediction_history(prediction_history),
        .prediction_source(prediction_source),
        .prediction_two_blocks(prediction_two_blocks),
        .prediction_block_end0(prediction_block_end0),
        .prediction_block_end1(prediction_block_end1),
        .prediction_target0(prediction_target0),
        .prediction_target0_carry(prediction_target0_carry),
        .prediction_target1(prediction_target1),
        .prediction_slot_valid(prediction_slot_valid),
        .prediction_slot_block(prediction_slot_block),
        .prediction_slot_end(prediction_slot_end),
        .prediction_slot_kind(prediction_slot_kind),
        .predict_trace(predict_trace),
        .predict_fallback(predict_fallback),
        .predict_sequential(predict_sequential)
    );

    // Queue the predictions for the fetch unit
    fetch_target_queue #(
        .FTQ_DEPTH(FTQ_DEPTH)
    ) u_ftq (
        .clock(core_clk),
        .reset(core_reset),
        .scan_enable(scan_enable),
        .flush(squash),
        .hold(fetch_hold),
        .room_one(ftq_room_one),
        .room_two(ftq_room_two),
        .write_valid(prediction_valid),
        .write_start(prediction_start),
        .write_history(prediction_history),
        .write_source(prediction_source),
        .write_two_blocks(prediction_two_blocks),
        .write_block_end0(prediction_block_end0),
        .write_block_end1(prediction_block_end1),
        .write_target0(prediction_target0),
        .write_target0_carry(prediction_target0_carry),
        .write_target1(prediction_target1),
        .write_slot_valid(prediction_slot_valid),
        .write_slot_block(prediction_slot_block),
        .write_slot_end(prediction_slot_end),
        .write_slot_kind(prediction_slot_kind),
        .fetch_ready(fetch_ready),
        .fetch_valid(fetch_valid),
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
        .fetch_slot_kind(fetch_slot_kind)
    );

    // Keep the registers and counters
    wire        request;
    wire [9:0]  request_address;
    wire        request_write;
    wire [31:0] request_write_data;
    wire        acknowledge;
    wire [31:0] response_read_data;
    wire        response_error;

    register_file #(
        .FTQ_DEPTH(FTQ_DEPTH)
    ) u_register_file (
        .clock(core_clk),
        .reset(core_reset),
        .scan_enable(scan_enable),
        .request(request),
        .request_address(request_address),
        .request_write(request_write),
        .request_write_data(request_write_data),
        .acknowledge(acknowledge),
        .response_read_data(response_read_data),
        .response_error(response_error),
        .domain_ready(domain_ready),
        .trace_sweep_done(trace_sweep_done),
        .fallback_sweep_done(fallback_sweep_done),
        .clamps_closed(clamp),
        .started(started),
        .predict_trace(predict_trace),
        .predict_fallback(predict_fallback),
        .predict_sequential(predict_sequential),
        .redirect_taken(squash),
        .trace_built(trace_built),
        .trace_dropped(trace_dropped),
        .trace_write(trace_write),
        .fallback_write(fallback_write),
        .fallback_dropped(fallback_dropped),
        .trace_enable(trace_enable),
        .fallback_enable(fallback_enable),
        .fill_enable(fill_enable)
    );

    // Bridge the AHB fabric
    ahb_bridge u_ahb_bridge (
        .clock(ahb_clk),
        .reset(ahb_reset),
        .scan_enable(scan_enable),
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
        .request(request),
        .request_address(request_address),
        .request_write(request_write),
        .request_write_data(request_write_data),
        .acknowledge(acknowledge),
        .response_read_data(response_read_data),
        .response_error(response_error),
        .core_reset_active(core_reset)
    );

    // Hold the always-on scan outputs low outside test mode
    // Scan stitching joins each chain's last flop to its gate's data input.
    isolation_clamp #(
        .WIDTH(8)
    ) u_scan_output_gate (
        .clamp(~test_mode),
        .data_in(8'b0),
        .data_out(scan_aon_out)
    );

endmodule
