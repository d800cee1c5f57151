// Trace table sweep

module trace_sweep (
    input  wire       clock,
    input  wire       core_clock,
    input  wire       clock_enable,
    input  wire       scan_enable,
    input  wire       reset,
    output wire [7:0] sweep_request,
    output wire [7:0] sweep_row,
    input  wire [7:0] sweep_grant,
    output wire       sweep_done
);

    reg [7:0] row_q;
    reg [7:0] bank_done_q;
    reg       done_q;

    wire [7:0] bank_done = bank_done_q | sweep_grant;
    wire       row_done = &bank_done;
    wire       row_step = ~done_q & row_done;

    // Step through the rows, each once all eight banks have written it
    // Both gates pass the reset. A closed gate would hide it, and after power
    // returns the sweep would start from whatever row the flops came up with.
    wire row_clock;
    wire bank_done_clock;

    clock_gate u_row_clock_gate (
        .clock(core_clock),
        .enable(clock_enable & (reset | row_step)),
        .test_enable(scan_enable),
        .gated_clock(row_clock)
    );

    clock_gate u_bank_done_clock_gate (
        .clock(core_clock),
        .enable(clock_enable & (reset | ~done_q)),
        .test_enable(scan_enable),
        .gated_clock(bank_done_clock)
    );

    always @(posedge row_clock) begin
        if (reset) begin
            row_q <= 8'd0;
        end else begin
            row_q <= row_q + 8'd1;
        end
    end

    always @(posedge bank_done_clock) begin
        if (reset) begin
            bank_done_q <= 8'd0;
        end else begin
            bank_done_q <= row_done ? 8'd0 : bank_done;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            done_q <= 1'b0;
        end else if (row_step) begin
            done_q <= row_q == 8'd255;
        end
    end

    assign sweep_request = ~bank_done_q & {8{~done_q}};
    assign sweep_row = row_q;
    assign sweep_done = done_q;

endmodule
