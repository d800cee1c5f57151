// Register file

module register_file #(
    parameter FTQ_DEPTH = 16
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        scan_enable,

    // Bridge handshake
    input  wire        request,
    input  wire [9:0]  request_address,
    input  wire        request_write,
    input  wire [31:0] request_write_data,
    output reg         acknowledge,
    output reg  [31:0] response_read_data,
    output reg         response_error,

    // Status
    input  wire        domain_ready,
    input  wire        trace_sweep_done,
    input  wire        fallback_sweep_done,
    input  wire        clamps_closed,
    input  wire        started,

    // Counted events
    input  wire        predict_trace,
    input  wire        predict_fallback,
    input  wire        predict_sequential,
    input  wire        redirect_taken,
    input  wire        trace_built,
    input  wire        trace_dropped,
    input  wire        trace_write,
    input  wire        fallback_write,
    input  wire [1:0]  fallback_dropped,

    // Control
    output wire        trace_enable,
    output wire        fallback_enable,
    output wire        fill_enable
);

    localparam [31:0] BLOCK_ID = 32'h4E465031;
    localparam [2:0] CONTROL_RESET = 3'b111;
    localparam [4:0] DEPTH_FIELD = FTQ_DEPTH[4:0];
    localparam [9:0] LAST_WORD = 10'd12;

    wire request_synchronized;
    reg armed;
    wire access;
    wire write_access;
    reg [2:0] control;
    wire [8:0] counter_event;
    wire [17:0] counter_step;
    wire [9*32-1:0] counter_value;
    reg [31:0] read_value;

    // Synchronize the request
    // The synchronizer resets to one, and the register file serves a request
    // only after it has seen request low. A request left high by a core reset
    // in mid-transfer is then dropped by the bridge, never served late.
    bit_synchronizer #(
        .RESET_VALUE(1'b1)
    ) request_synchronizer (
        .clock(clock),
        .reset(reset),
        .data_in(request),
        .data_out(request_synchronized)
    );

    // Serve each request once
    assign access = armed & request_synchronized;

    always @(posedge clock) begin
        if (reset) begin
            acknowledge <= 1'b0;
            armed <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
            armed <= 1'b0;
        end else if (!request_synchronized) begin
            acknowledge <= 1'b0;
            armed <= 1'b1;
        end
    end

    assign write_access = access & request_write;

    // Update the control register
    always @(posedge clock) begin
        if (reset) begin
            control <= CONTROL_RESET;
        end else if (write_access && request_address == 10'd1) begin
            control <= request_write_data[2:0];
        end
    end

    assign trace_enable = control[0];
    assign fallback_enable = control[1];
    assign fill_enable = control[2];

    // Register the events
    // The prediction events settle late in Select, so they are registered
    // before the counters' adders and count one cycle after they happen.
    reg [7:0] event_q;
    reg [1:0] fallback_dropped_q;

    always @(posedge clock) begin
        if (reset) begin
            event_q <= 8'd0;
            fallback_dropped_q <= 2'd0;
        end else begin
            event_q <= {fallback_write, trace_write, trace_dropped, trace_built,
                        redirect_taken, predict_sequential, predict_fallback, predict_trace};
            fallback_dropped_q <= fallback_dropped;
        end
    end

    // Count events
    // A write in the cycle of a registered event wins, and that event is
    // lost. Two fallback writes can be dropped in one cycle, so that counter
    // steps by up to two.
    assign counter_event = {1'b0, event_q};

    genvar index;
    generate
        for (index = 0; index < 9; index = index + 1) begin : counters
            localparam [9:0] WORD = 10'd4 + index;
            reg [31:0] count;

            wire count_write = write_access && request_address == WORD;
            wire count_clock;

            assign counter_step[2*index+1:2*index] = index == 8 ? fallback_dropped_q : {1'b0, counter_event[index]};

            // Clock the counter only when it steps or is written
            clock_gate u_clock_gate (
                .clock(clock),
                .enable(reset | (|counter_step[2*index+1:2*index]) | count_write),
                .test_enable(scan_enable),
                .gated_clock(count_clock)
            );

            always @(posedge count_clock) begin
                if (reset) begin
                    count <= 32'd0;
                end else if (count_write) begin
                    count <= request_write_data;
                end else begin
                    count <= count + {30'd0, counter_step[2*index+1:2*index]};
                end
            end

            assign counter_value[32*index+31:32*index] = count;
        end
    endgenerate

    // Select the read data
    always @(*) begin
        case (request_address)
            10'd0: read_value = BLOCK_ID;
            10'd1: read_value = {29'd0, control};
            10'd2: read_value = {27'd0, started, clamps_closed, fallback_sweep_done, trace_sweep_done, domain_ready};
            10'd3: read_value = {27'd0, DEPTH_FIELD};
            10'd4: read_value = counter_value[31:0];
            10'd5: read_value = counter_value[63:32];
            10'd6: read_value = counter_value[95:64];
            10'd7: read_value = counter_value[127:96];
            10'd8: read_value = counter_value[159:128];
            10'd9: read_value = counter_value[191:160];
            10'd10: read_value = counter_value[223:192];
            10'd11: read_value = counter_value[255:224];
            10'd12: read_value = counter_value[287:256];
            default: read_value = 32'd0;
        endcase
    end

    // Load the response
    // The response has no reset, so that an acknowledge raised just before a
    // core reset still carries its data to the bridge.
    always @(posedge clock) begin
        if (access) begin
            response_read_data <= read_value;
            response_error <= request_address > LAST_WORD;
        end
    end

endmodule
