// Fallback table

module fallback_table (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire         fallback_enable,

    input  wire         lookup_valid,
    input  wire [8:0]   lookup_index,
    input  wire [15:0]  lookup_tag,
    input  wire         redirect_valid,
    input  wire [8:0]   redirect_index,
    input  wire [15:0]  redirect_tag,

    input  wire [1:0]   retire_valid,
    input  wire [191:0] retire_record,

    output wire         hit,
    output wire [5:0]   hit_end,
    output wire [1:0]   hit_kind,
    output wire [23:0]  hit_target,

    output wire         sweep_done,
    output wire         write_event,
    output wire [1:0]   drop_count
);

    // Queue entry: {index, tag, end offset, kind, target}
    localparam QUEUE_WIDTH = 57;

    // Sweep both banks after reset
    reg [7:0] sweep_row_q;
    reg       sweep_done_q;
    wire      sweep_clock;

    clock_gate u_sweep_clock_gate (
        .clock(clock),
        .enable(reset | ~sweep_done_q),
        .test_enable(scan_enable),
        .gated_clock(sweep_clock)
    );

    always @(posedge sweep_clock) begin
        if (reset) begin
            sweep_row_q <= 8'd0;
            sweep_done_q <= 1'b0;
        end else begin
            sweep_row_q <= sweep_row_q + 8'd1;
            sweep_done_q <= sweep_row_q == 8'd255;
        end
    end

    wire sweeping = ~sweep_done_q;

    // Choose the lookup, the redirect first
    wire [8:0]  read_index = redirect_valid ? redirect_index : lookup_index;
    wire [15:0] read_tag = redirect_valid ? redirect_tag : lookup_tag;
    wire        read = (redirect_valid | lookup_valid) & sweep_done_q & fallback_enable;
    wire [1:0]  bank_read = {read & read_index[0], read & ~read_index[0]};

    reg        read_q;
    reg        read_parity_q;
    reg [15:0] read_tag_q;

    always @(posedge clock) begin
        if (reset) begin
            read_q <= 1'b0;
        end else begin
            read_q <= read;
        end
    end

    always @(posedge clock) begin
        read_parity_q <= read_index[0];
        read_tag_q <= read_tag;
    end

    // Split the retire records
    wire [46:0] end0 = retire_record[46:0];
    wire [46:0] next0 = retire_record[93:47];
    wire [1:0]  kind0 = retire_record[95:94];
    wire [46:0] end1 = retire_record[142:96];
    wire [46:0] next1 = retire_record[189:143];
    wire [1:0]  kind1 = retire_record[191:190];

    wire taken0 = retire_valid[0] & (kind0 != 2'b00);
    wire taken1 = retire_valid[1] & (kind1 != 2'b00);

    // Hash the block starts of both slots
    reg [46:0] block_start_q;
    reg        block_start_valid_q;

    wire [8:0]  start_index;
    wire [15:0] start_tag;
    wire [8:0]  next0_index;
    wire [15:0] next0_tag;

    /* verilator lint_off PINCONNECTEMPTY */
    index_hash u_start_hash (
        .start(block_start_q),
        .history(32'd0),
        .way_index(),
        .way_valid(),
        .start_tag(start_tag),
        .path_tag(),
        .fallback_index(start_index)
    );

    index_hash u_next0_hash (
        .start(next0),
        .history(32'd0),
        .way_index(),
        .way_valid(),
        .start_tag(next0_tag),
        .path_tag(),
        .fallback_index(next0_index)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Train slot 0 from the current block start
    wire [46:0] distance0 = end0 - block_start_q;
    wire        near0 = (distance0[46:6] == 41'd0) & (distance0[5:0] != 6'd0);
    wire        same_region0 = next0[46:24] == block_start_q[46:24];
    wire        train0 = taken0 & block_start_valid_q & near0 & same_region0;

    // Train slot 1 from the block that slot 0 may have started
    wire [46:0] start1 = taken0 ? next0 : block_start_q;
    wire        start1_valid = taken0 | block_start_valid_q;
    wire [8:0]  start1_index = taken0 ? next0_index : start_index;
    wire [15:0] start1_tag = taken0 ? next0_tag : start_tag;

    wire [46:0] distance1 = end1 - start1;
    wire        near1 = (distance1[46:6] == 41'd0) & (distance1[5:0] != 6'd0);
    wire        same_region1 = next1[46:24] == start1[46:24];
    wire        train1 = taken1 & start1_valid & near1 & same_region1;

    always @(posedge clock) begin
        if (reset) begin
            block_start_valid_q <= 1'b0;
        end else begin
            block_start_valid_q <= taken1 | start1_valid;
        end
    end

    // Follow the block start on taken branches
    wire block_start_clock;

    clock_gate u_block_start_clock_gate (
        .clock(clock),
        .enable(taken0 | taken1),
        .test_enable(scan_enable),
        .gated_clock(block_start_clock)
    );

    always @(posedge block_start_clock) begin
        if (taken1) begin
            block_start_q <= next1;
        end else begin
            block_start_q <= next0;
        end
    end

    wire [QUEUE_WIDTH-1:0] candidate0 = {start_index, start_tag, distance0[5:0], kind0, next0[23:0]};
    wire [QUEUE_WIDTH-1:0] candidate1 = {start1_index, start1_tag, distance1[5:0], kind1, next1[23:0]};

    // Write one queued entry into a bank that no lookup uses
    // The younger entry may pass the older one only when their parities
    // differ, so two writes of one row always stay in order.
    reg [QUEUE_WIDTH-1:0] queue0_q;
    reg [QUEUE_WIDTH-1:0] queue1_q;
    reg                   queue0_valid_q;
    reg                   queue1_valid_q;

    wire [1:0] bank_free = ~bank_read & {2{~sweeping}};
    wire       parity0 = queue0_q[48];
    wire       parity1 = queue1_q[48];

    wire write_first = queue0_valid_q & bank_free[parity0];
    wire write_second = ~write_first & queue1_valid_q & bank_free[parity1];
    wire writing = write_first | write_second;

    wire [QUEUE_WIDTH-1:0] write_entry = write_first ? queue0_q : queue1_q;
    wire [8:0]  write_index = write_entry[56:48];
    wire [63:0] write_row_data = {15'd0, write_entry[23:0], write_entry[25:24], write_entry[31:26], write_entry[47:32], 1'b1};

    // Append the new candidates behind what remains
    wire [QUEUE_WIDTH-1:0] remain0 = write_first ? queue1_q : queue0_q;
    wire                   remain0_valid = write_first ? queue1_valid_q : queue0_valid_q;
    wire                   remain1_valid = ~writing & queue1_valid_q;

    wire [QUEUE_WIDTH-1:0] new0 = train0 ? candidate0 : candidate1;
    wire                   new0_valid = train0 | train1;
    wire                   new1_valid = train0 & train1;

    always @(posedge clock) begin
        if (reset) begin
            queue0_valid_q <= 1'b0;
            queue1_valid_q <= 1'b0;
        end else begin
            queue0_valid_q <= remain0_valid | new0_valid;
            queue1_valid_q <= remain1_valid | (remain0_valid & new0_valid) | new1_valid;
        end
    end

    always @(posedge clock) begin
        if (~remain0_valid) begin
            queue0_q <= new0;
        end else begin
            queue0_q <= remain0;
        end
        if (~remain1_valid) begin
            queue1_q <= remain0_valid ? new0 : candidate1;
        end
    end

    // Count drops, up to two a cycle
    wire drop_two = remain1_valid & new1_valid;
    wire drop_one = (remain1_valid & new0_valid & ~new1_valid) | (~remain1_valid & remain0_valid & new1_valid);

    assign drop_count = {drop_two, drop_one};
    assign write_event = writing;

    // Drive the banks
    wire [1:0]  bank_enable;
    wire [1:0]  bank_write;
    wire [15:0]  bank_row;
    wire [127:0] bank_read_data;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : bank
            wire write_here = writing & (write_index[0] == b);

            assign bank_enable[b] = sweeping | bank_read[b] | write_here;
            assign bank_write[b] = sweeping | write_here;
            assign bank_row[8*b+7:8*b] = sweeping ? sweep_row_q : (bank_read[b] ? read_index[8:1] : write_index[8:1]);

            fallback_bank u_bank (
                .clock(clock),
                .enable(bank_enable[b]),
                .write(bank_write[b]),
                .row(bank_row[8*b+7:8*b]),
                .write_data(write_row_data & {64{~sweeping}}),
                .read_data(bank_read_data[64*b+63:64*b])
            );
        end
    endgenerate

    // Compare in Access
    // The reserved bits of the row are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] entry = read_parity_q ? bank_read_data[127:64] : bank_read_data[63:0];
    /* verilator lint_on UNUSEDSIGNAL */

    assign hit = read_q & fallback_enable & entry[0] & (entry[16:1] == read_tag_q);
    assign hit_end = entry[22:17];
    assign hit_kind = entry[24:23];
    assign hit_target = entry[48:25];
    assign sweep_done = sweep_done_q;

endmodule
