// AHB-Lite bridge to the register file

module ahb_bridge (
    input  wire        clock,
    input  wire        reset,
    input  wire        scan_enable,

    // AHB-Lite slave
    input  wire        ahb_hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output reg  [31:0] ahb_hrdata,

    // Register file handshake
    output reg         request,
    output reg  [9:0]  request_address,
    output reg         request_write,
    output reg  [31:0] request_write_data,
    input  wire        acknowledge,
    input  wire [31:0] response_read_data,
    input  wire        response_error,
    input  wire        core_reset_active
);

    // Transfer states
    // Bit 2 marks a wait state and bit 1 drives hresp, so both response
    // outputs come straight from flops.
    localparam [2:0] STATE_IDLE = 3'b000;
    localparam [2:0] STATE_DONE = 3'b001;
    localparam [2:0] STATE_ERROR_SECOND = 3'b011;
    localparam [2:0] STATE_START = 3'b100;
    localparam [2:0] STATE_WAIT = 3'b101;
    localparam [2:0] STATE_ERROR_FIRST = 3'b110;

    reg [2:0] state;
    reg [2:0] settle_count;
    wire settled;
    wire acknowledge_synchronized;
    wire core_in_reset;
    wire address_phase;
    wire size_legal;

    // Synchronize the core side
    // Both synchronizers reset to one, so the bridge leaves reset treating
    // the core side as busy and in reset until real samples arrive.
    bit_synchronizer #(
        .RESET_VALUE(1'b1)
    ) acknowledge_synchronizer (
        .clock(clock),
        .reset(reset),
        .data_in(acknowledge),
        .data_out(acknowledge_synchronized)
    );

    bit_synchronizer #(
        .RESET_VALUE(1'b1)
    ) core_reset_synchronizer (
        .clock(clock),
        .reset(reset),
        .data_in(core_reset_active),
        .data_out(core_in_reset)
    );

    // Hold off new requests after reset
    // A request cut by the reset can still be served. Its acknowledge can rise
    // up to three core cycles plus both crossing delays after the request
    // fell, later than the first samples after a short reset, so no request
    // is raised in the first four cycles after reset. This holds while each
    // crossing delay stays within one core period.
    always @(posedge clock) begin
        if (reset) begin
            settle_count <= 3'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 3'd1;
        end
    end

    assign settled = settle_count[2];

    // Decode the address phase
    assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign size_legal = ahb_hsize == 3'b010;

    // Drive the response
    assign ahb_hreadyout = !state[2];
    assign ahb_hresp = state[1];

    // Capture the request on gated clocks
    // Neither group has a reset, and both gates stay closed in reset. A
    // request cut by the bridge's reset can still be served on the core side,
    // and it must find its address and data unchanged.
    wire idle = state == STATE_IDLE || state == STATE_DONE || state == STATE_ERROR_SECOND;
    wire take_address = ~reset & idle & address_phase;
    wire raise_request = ~reset & state == STATE_START & settled & ~acknowledge_synchronized & ~core_in_reset;
    wire take_write_data = raise_request & request_write;
    wire request_address_clock;
    wire request_write_data_clock;

    clock_gate u_request_address_clock_gate (
        .clock(clock),
        .enable(take_address),
        .test_enable(scan_enable),
        .gated_clock(request_address_clock)
    );

    always @(posedge request_address_clock) begin
        request_address <= ahb_haddr[11:2];
        request_write <= ahb_hwrite;
    end

    clock_gate u_request_write_data_clock_gate (
        .clock(clock),
        .enable(take_write_data),
        .test_enable(scan_enable),
        .gated_clock(request_write_data_clock)
    );

    always @(posedge request_write_data_clock) begin
        request_write_data <= ahb_hwdata;
    end

    // Sequence the transfer
    always @(posedge clock) begin
        ahb_hrdata <= 32'd0;

        // Answer transfers taken before or during reset with ERROR
        // The master can leave reset up to two edges before the bridge and
        // start a transfer at either edge. That transfer, or one cut off by
        // the reset while the master still waits, is answered with ERROR.
        // A wait state with hready high means the fabric has already dropped
        // the transfer in its own reset.
        if (reset) begin
            request <= 1'b0;
            if (address_phase) begin
                state <= STATE_ERROR_FIRST;
            end else if (ahb_hready) begin
                state <= STATE_IDLE;
            end else if (state == STATE_START || state == STATE_WAIT) begin
                state <= STATE_ERROR_FIRST;
            end else if (state == STATE_ERROR_FIRST) begin
                state <= STATE_ERROR_SECOND;
            end else begin
                state <= STATE_IDLE;
            end
        end else begin
            case (state)

                // Take the address phase
                STATE_IDLE, STATE_DONE, STATE_ERROR_SECOND: begin
                    if (address_phase) begin
                        if (size_legal) begin
                            state <= STATE_START;
                        end else begin
                            state <= STATE_ERROR_FIRST;
                        end
                    end else begin
                        state <= STATE_IDLE;
                    end
                end

                // Raise the request once the last acknowledge has fallen
                STATE_START: begin
                    if (settled && !acknowledge_synchronized) begin
                        if (core_in_reset) begin
                            state <= STATE_ERROR_FIRST;
                        end else begin
                            request <= 1'b1;
                            state <= STATE_WAIT;
                        end
                    end
                end

                // Wait for the acknowledge
                // A core reset drops the request. The register file ignores a
                // request that is still high when it leaves reset.
                STATE_WAIT: begin
                    if (core_in_reset) begin
                        request <= 1'b0;
                        state <= STATE_ERROR_FIRST;
                    end else if (acknowledge_synchronized) begin
                        request <= 1'b0;
                        if (response_error) begin
                            state <= STATE_ERROR_FIRST;
                        end else begin
                            if (!request_write) begin
                                ahb_hrdata <= response_read_data;
                            end
                            state <= STATE_DONE;
                        end
                    end
                end

                STATE_ERROR_FIRST: begin
                    state <= STATE_ERROR_SECOND;
                end

                default: begin
                    state <= STATE_IDLE;
                end

            endcase
        end
    end

endmodule
