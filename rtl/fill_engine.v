// Fill engine

module fill_engine (
    input  wire          clock,
    input  wire          core_clock,
    input  wire          clock_enable,
    input  wire          scan_enable,
    input  wire          reset,
    input  wire          sweep_done,
    input  wire          trace_valid,
    input  wire [1:0]    trace_start_low,
    input  wire [90:0]   trace_fields,
    input  wire [35:0]   trace_way_index,
    input  wire [3:0]    trace_way_valid,
    input  wire [15:0]   trace_start_tag,
    input  wire [47:0]   trace_path_tag,
    output wire          trace_done,
    output wire [7:0]    read_request,
    output wire [31:0]   read_row,
    input  wire [7:0]    read_grant,
    input  wire [1023:0] read_data,
    output wire          write_request,
    output wire [2:0]    write_bank,
    output wire [7:0]    write_row,
    output wire [127:0]  write_data,
    input  wire          write_grant,
    output reg           trace_write
);

    localparam IDLE = 0;
    localparam READ = 1;
    localparam COMPARE = 2;
    localparam DECIDE = 3;
    localparam LOAD = 4;
    localparam WRITE = 5;

    reg [5:0]   state_q;
    reg [6:0]   window_q;
    reg [35:0]  way_index_q;
    reg [3:0]   way_valid_q;
    reg [15:0]  start_tag_q;
    reg [47:0]  path_tag_q;
    reg [1:0]   start_low_q;
    reg [90:0]  fields_q;
    reg [3:0]   granted_q;
    reg [3:0]   capture_q;
    reg [3:0]   captured_q;
    // Each row is written on its own gated clock.
    /* verilator lint_off MULTIDRIVEN */
    reg [511:0] rows_q;
    /* verilator lint_on MULTIDRIVEN */
    reg [3:0]   match_q;
    reg [3:0]   equal_q;
    reg [3:0]   free_q;
    reg [11:0]  confidence_q;
    reg [2:0]   write_bank_q;
    reg [7:0]   write_row_q;
    reg [127:0] write_data_q;
    reg [1:0]   write_way_q;
    reg         write_reuse_q;
    reg [2:0]   write_confidence_q;
    reg         second_q;
    reg [1:0]   second_way_q;
    reg         second_reuse_q;
    reg [2:0]   second_confidence_q;

    // Count the first 64 cycles after the sweep
    // Every set then holds only rows written since the sweep, so traces started
    // in this window go straight into their length-one way without a read.
    always @(posedge clock) begin
        if (reset | ~sweep_done) begin
            window_q <= 7'd0;
        end else if (~window_q[6]) begin
            window_q <= window_q + 7'd1;
        end
    end

    wire window_open = ~window_q[6];
    wire start_trace = state_q[IDLE] & trace_valid & sweep_done;

    // Latch the oldest trace and its hash
    wire fields_clock;

    clock_gate u_fields_clock_gate (
        .clock(core_clock),
        .enable(clock_enable & start_trace),
        .test_enable(scan_enable),
        .gated_clock(fields_clock)
    );

    always @(posedge fields_clock) begin
        way_index_q <= trace_way_index;
        way_valid_q <= trace_way_valid;
        start_tag_q <= trace_start_tag;
        path_tag_q <= trace_path_tag;
        start_low_q <= trace_start_low;
        fields_q <= trace_fields;
    end

    wire [3:0] parity = {way_index_q[27], way_index_q[18], way_index_q[9], way_index_q[0]};

    // Request each candidate row until its bank takes it
    wire [3:0]   read_wanted = {4{state_q[READ]}} & way_valid_q & ~granted_q;
    wire [3:0]   read_taken;
    wire [511:0] bank_data;
    wire [3:0]   row_match;
    wire [3:0]   row_equal;
    wire [3:0]   row_free;
    wire [11:0]  row_confidence;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : way
            assign read_request[2*w] = read_wanted[w] & ~parity[w];
            assign read_request[2*w+1] = read_wanted[w] & parity[w];
            assign read_row[8*w+7:8*w] = way_index_q[9*w+8:9*w+1];
            assign read_taken[w] = |(read_request[2*w+1:2*w] & read_grant[2*w+1:2*w]);

            assign bank_data[128*w+127:128*w] = parity[w] ? read_data[256*w+255:256*w+128]
                                                          : read_data[256*w+127:256*w];

            // Take the row one cycle after its grant
            wire row_clock;

            clock_gate u_clock_gate (
                .clock(core_clock),
                .enable(clock_enable & capture_q[w]),
                .test_enable(scan_enable),
                .gated_clock(row_clock)
            );

            always @(posedge row_clock) begin
                rows_q[128*w +: 128] <= bank_data[128*w +: 128];
            end

            // Compare the captured row with the trace
            wire [127:0] row = rows_q[128*w+127:128*w];

            assign row_match[w] = way_valid_q[w] & row[0] & (row[19:4] == start_tag_q)
                                & (row[31:20] == path_tag_q[12*w+11:12*w]);
            assign row_equal[w] = row[127:32] == {5'b00000, fields_q};
            assign row_free[w] = ~row[0] | row[3] | (row[3:1] == 3'd0);
            assign row_confidence[3*w+2:3*w] = row[3:1];
        end
    endgenerate

    wire read_complete = &(~way_valid_q | captured_q | capture_q);

    // Order the ways by history length and find the longest match
    wire [3:1] match_by_length;
    genvar k;
    generate
        for (k = 1; k < 4; k = k + 1) begin : length
            localparam [1:0] LENGTH = k;
            wire [1:0] length_way = start_low_q + LENGTH;
            assign match_by_length[k] = match_q[length_way];
        end
    endgenerate

    wire [1:0] longest = match_by_length[3] ? 2'd3
                       : match_by_length[2] ? 2'd2
                       : match_by_length[1] ? 2'd1
                       : 2'd0;
    wire       any_match = |match_q;
    wire [1:0] matched_way = start_low_q + longest;
    wire [1:0] allocate_way = matched_way + 2'd1;

    wire       matched_equal = equal_q[matched_way];
    wire [2:0] matched_confidence = confidence_q[3*matched_way +: 3];
    wire       matched_positive = ~matched_confidence[2] & (matched_confidence[1:0] != 2'd0);
    wire       matched_zero = matched_confidence == 3'd0;

    wire       first_free = free_q[start_low_q];
    wire [2:0] first_aged = confidence_q[3*start_low_q +: 3] - 3'd1;
    wire       second_free = free_q[allocate_way];
    wire [2:0] second_aged = confidence_q[3*allocate_way +: 3] - 3'd1;

    // Apply the confidence rules
    // An update of the matching way goes first, and a different trace also
    // claims the next longer way, if there is one and its window is valid.
    reg [1:0] first_way;
    reg       first_reuse;
    reg [2:0] first_confidence;

    always @(*) begin
        if (any_match) begin
            first_way = matched_way;
            if (matched_equal) begin
                first_reuse = 1'b0;
                first_confidence = (matched_confidence == 3'd3) ? 3'd3 : matched_confidence + 3'd1;
            end else if (matched_positive) begin
                first_reuse = 1'b1;
                first_confidence = matched_confidence - 3'd1;
            end else if (matched_zero) begin
                first_reuse = 1'b0;
                first_confidence = 3'b100;
            end else begin
                first_reuse = 1'b0;
                first_confidence = matched_confidence;
            end
        end else begin
            first_way = start_low_q;
            first_reuse = ~first_free;
            first_confidence = first_free ? 3'd0 : first_aged;
        end
    end

    wire first_enable = any_match | way_valid_q[start_low_q];
    wire second_enable = any_match & ~matched_equal & (longest != 2'd3) & way_valid_q[allocate_way];

    // Register the decision
    always @(posedge clock) begin
        if (state_q[DECIDE]) begin
            write_way_q <= first_way;
            write_reuse_q <= first_reuse;
            write_confidence_q <= first_confidence;
            second_way_q <= allocate_way;
            second_reuse_q <= ~second_free;
            second_confidence_q <= second_free ? 3'd0 : second_aged;
        end else if (state_q[WRITE] & write_grant) begin
            write_way_q <= second_way_q;
            write_reuse_q <= second_reuse_q;
            write_confidence_q <= second_confidence_q;
        end
    end

    // Build the row to write from the registered decision
    wire [123:0] fresh_fields = {5'b00000, fields_q, path_tag_q[12*write_way_q +: 12], start_tag_q};
    wire [123:0] kept_fields = rows_q[128*write_way_q+4 +: 124];

    wire write_clock;

    clock_gate u_write_clock_gate (
        .clock(core_clock),
        .enable(clock_enable & state_q[LOAD]),
        .test_enable(scan_enable),
        .gated_clock(write_clock)
    );

    always @(posedge write_clock) begin
        write_bank_q <= {write_way_q, parity[write_way_q]};
        write_row_q <= way_index_q[9*write_way_q+1 +: 8];
        write_data_q <= {write_reuse_q ? kept_fields : fresh_fields, write_confidence_q, 1'b1};
    end

    // Step the engine
    wire write_last = state_q[WRITE] & write_grant & ~second_q;

    always @(posedge clock) begin
        if (reset) begin
            state_q <= 6'd1 << IDLE;
            granted_q <= 4'd0;
            capture_q <= 4'd0;
            captured_q <= 4'd0;
            second_q <= 1'b0;
            trace_write <= 1'b0;
        end else begin
            trace_write <= write_request & write_grant;
            capture_q <= read_taken;

            if (start_trace) begin
                granted_q <= 4'd0;
                captured_q <= 4'd0;
            end else begin
                granted_q <= granted_q | read_taken;
                captured_q <= captured_q | capture_q;
            end

            if (state_q[DECIDE]) begin
                second_q <= second_enable;
            end else if (state_q[WRITE] & write_grant) begin
                second_q <= 1'b0;
            end

            if (start_trace) begin
                state_q <= window_open ? (6'd1 << DECIDE) : (6'd1 << READ);
            end else if (state_q[READ] & read_complete) begin
                state_q <= 6'd1 << COMPARE;
            end else if (state_q[COMPARE]) begin
                state_q <= 6'd1 << DECIDE;
            end else if (state_q[DECIDE]) begin
                state_q <= first_enable ? (6'd1 << LOAD) : (6'd1 << IDLE);
            end else if (state_q[LOAD]) begin
                state_q <= 6'd1 << WRITE;
            end else if (state_q[WRITE] & write_grant) begin
                state_q <= second_q ? (6'd1 << LOAD) : (6'd1 << IDLE);
            end
        end
    end

    // Register the candidate flags, or mark every row free inside the window
    wire flags_clock;

    clock_gate u_flags_clock_gate (
        .clock(core_clock),
        .enable(clock_enable & (start_trace | state_q[COMPARE])),
        .test_enable(scan_enable),
        .gated_clock(flags_clock)
    );

    always @(posedge flags_clock) begin
        if (start_trace) begin
            match_q <= 4'd0;
            equal_q <= 4'd0;
            free_q <= 4'b1111;
        end else begin
            match_q <= row_match;
            equal_q <= row_match & row_equal;
            free_q <= row_free;
        end
    end

    // Register the row confidences
    wire confidence_clock;

    clock_gate u_confidence_clock_gate (
        .clock(core_clock),
        .enable(clock_enable & state_q[COMPARE] & ~start_trace),
        .test_enable(scan_enable),
        .gated_clock(confidence_clock)
    );

    always @(posedge confidence_clock) begin
        confidence_q <= row_confidence;
    end

    assign trace_done = (state_q[DECIDE] & ~first_enable) | write_last;
    assign write_request = state_q[WRITE];
    assign write_bank = write_bank_q;
    assign write_row = write_row_q;
    assign write_data = write_data_q;

endmodule
