// Switched trace domain

module trace_domain (
    input  wire         clock,
    input  wire         core_clock,
    input  wire         clock_enable,
    input  wire         scan_enable,
    input  wire         reset,
    input  wire         fill_enable,
    input  wire         loop_valid,
    input  wire [35:0]  loop_way_index,
    input  wire [3:0]   loop_way_valid,
    input  wire [15:0]  loop_start_tag,
    input  wire [47:0]  loop_path_tag,
    input  wire [4:0]   loop_start_low,
    input  wire [31:0]  loop_history,
    input  wire         redirect_valid,
    input  wire [35:0]  redirect_way_index,
    input  wire [3:0]   redirect_way_valid,
    input  wire [15:0]  redirect_start_tag,
    input  wire [47:0]  redirect_path_tag,
    input  wire [4:0]   redirect_start_low,
    input  wire [31:0]  redirect_history,
    input  wire [1:0]   retire_valid,
    input  wire [191:0] retire_record,
    output wire         hit_valid,
    output wire [1:0]   hit_length,
    output wire         hit_two_blocks,
    output wire [5:0]   hit_block_end0,
    output wire [5:0]   hit_block_end1,
    output wire [23:0]  hit_target0,
    output wire [23:0]  hit_target1,
    output wire [23:0]  hit_next_low,
    output wire [2:0]   hit_slot_valid,
    output wire [2:0]   hit_slot_block,
    output wire [17:0]  hit_slot_end,
    output wire [5:0]   hit_slot_kind,
    output wire [31:0]  hit_next_history,
    output wire         sweep_done,
    output wire         trace_built,
    output wire         trace_dropped,
    output wire         trace_write,
    output wire [3:0]   scan_out
);

    // Hold lookups off the banks until the sweep is done
    wire redirect_lookup = redirect_valid & sweep_done;
    wire loop_lookup = loop_valid & sweep_done & ~redirect_valid;

    // Choose the lookup fields for the Access cycle
    wire [3:0] redirect_parity = {redirect_way_index[27], redirect_way_index[18], redirect_way_index[9], redirect_way_index[0]};
    wire [3:0] loop_parity = {loop_way_index[27], loop_way_index[18], loop_way_index[9], loop_way_index[0]};

    wire [3:0]  lookup_way_valid = redirect_valid ? redirect_way_valid : loop_way_valid;
    wire [3:0]  lookup_parity = redirect_valid ? redirect_parity : loop_parity;
    wire [15:0] lookup_start_tag = redirect_valid ? redirect_start_tag : loop_start_tag;
    wire [47:0] lookup_path_tag = redirect_valid ? redirect_path_tag : loop_path_tag;
    wire [4:0]  lookup_start_low = redirect_valid ? redirect_start_low : loop_start_low;
    wire [31:0] lookup_history = redirect_valid ? redirect_history : loop_history;

    // Register them beside the bank address latches
    reg [3:0]  way_active_q;
    reg [3:0]  parity_q;
    reg [15:0] start_tag_q;
    reg [47:0] path_tag_q;
    reg [4:0]  start_low_q;
    reg [31:0] history_q;

    always @(posedge clock) begin
        if (reset) begin
            way_active_q <= 4'b0;
        end else begin
            way_active_q <= lookup_way_valid & {4{redirect_lookup | loop_lookup}};
        end
    end

    // Leave the lookup fields without reset, because way_active_q qualifies
    // every use of them.
    always @(posedge clock) begin
        parity_q <= lookup_parity;
        start_tag_q <= lookup_start_tag;
        path_tag_q <= lookup_path_tag;
        start_low_q <= lookup_start_low;
        history_q <= lookup_history;
    end

    // Arbitrate the banks
    wire [7:0]    sweep_request;
    wire [7:0]    sweep_row;
    wire [7:0]    sweep_grant;
    wire [7:0]    read_request;
    wire [31:0]   read_row;
    wire [7:0]    read_grant;
    wire          write_request;
    wire [2:0]    write_bank;
    wire [7:0]    write_row;
    wire [127:0]  write_data;
    wire          write_grant;
    wire [7:0]    bank_enable;
    wire [7:0]    bank_write;
    wire [63:0]   bank_row;
    wire [1023:0] bank_write_data;
    wire [1023:0] bank_read_data;

    bank_arbiter arbiter (
        .redirect_lookup(redirect_lookup),
        .redirect_way_index(redirect_way_index),
        .redirect_way_valid(redirect_way_valid),
        .loop_lookup(loop_lookup),
        .loop_way_index(loop_way_index),
        .loop_way_valid(loop_way_valid),
        .sweep_request(sweep_request),
        .sweep_row(sweep_row),
        .sweep_grant(sweep_grant),
        .read_request(read_request),
        .read_row(read_row),
        .read_grant(read_grant),
        .write_request(write_request),
        .write_bank(write_bank),
        .write_row(write_row),
        .write_data(write_data),
        .write_grant(write_grant),
        .bank_enable(bank_enable),
        .bank_write(bank_write),
        .bank_row(bank_row),
        .bank_write_data(bank_write_data)
    );

    // Place the eight banks
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            trace_bank memory (
                .clock(clock),
                .enable(bank_enable[b]),
                .write(bank_write[b]),
                .row(bank_row[8*b+7:8*b]),
                .write_data(bank_write_data[128*b+127:128*b]),
                .read_data(bank_read_data[128*b+127:128*b])
            );
        end
    endgenerate

    // Compare the ways in the Access cycle
    trace_select select (
        .clock(clock),
        .reset(reset),
        .way_active(way_active_q),
        .parity(parity_q),
        .start_tag(start_tag_q),
        .path_tag(path_tag_q),
        .start_low(start_low_q),
        .history(history_q),
        .read_data(bank_read_data),
        .hit_valid(hit_valid),
        .hit_length(hit_length),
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
        .hit_next_history(hit_next_history)
    );

    // Invalidate every row after the domain reset
    trace_sweep sweep (
        .clock(clock),
        .core_clock(core_clock),
        .clock_enable(clock_enable),
        .scan_enable(scan_enable),
        .reset(reset),
        .sweep_request(sweep_request),
        .sweep_row(sweep_row),
        .sweep_grant(sweep_grant),
        .sweep_done(sweep_done)
    );

    // Build traces and write them into the table
    fill_unit fill (
        .clock(clock),
        .core_clock(core_clock),
        .clock_enable(clock_enable),
        .scan_enable(scan_enable),
        .reset(reset),
        .fill_enable(fill_enable),
        .retire_valid(retire_valid),
        .retire_record(retire_record),
        .read_request(read_request),
        .read_row(read_row),
        .read_grant(read_grant),
        .read_data(bank_read_data),
        .write_request(write_request),
        .write_bank(write_bank),
        .write_row(write_row),
        .write_data(write_data),
        .write_grant(write_grant),
        .sweep_done(sweep_done),
        .trace_built(trace_built),
        .trace_dropped(trace_dropped),
        .trace_write(trace_write)
    );

    // Tie off the scan outputs until the chains are stitched
    assign scan_out = 4'b0;

endmodule
