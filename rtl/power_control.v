// Trace domain power control

module power_control (
    input  wire clock,
    input  wire reset,
    input  wire test_mode,
    input  wire scan_enable,
    input  wire power_isolate,
    input  wire power_good,
    output wire trace_clock,
    output wire trace_clock_enable,
    output wire trace_reset,
    output wire domain_ready,
    output wire clamp
);

    reg       clamp_q;
    reg       trace_reset_q;
    reg [2:0] reset_count_q;

    // Synchronize power good
    wire power_good_synced;

    bit_synchronizer #(
        .RESET_VALUE(1'b0)
    ) u_power_good_synchronizer (
        .clock(clock),
        .reset(reset),
        .data_in(power_good),
        .data_out(power_good_synced)
    );

    // Hold the trace reset for eight clocked cycles after power returns
    always @(posedge clock) begin
        if (reset | ~power_good_synced) begin
            trace_reset_q <= 1'b1;
            reset_count_q <= 3'd0;
        end else if (trace_reset_q) begin
            reset_count_q <= reset_count_q + 3'd1;
            trace_reset_q <= reset_count_q != 3'd7;
        end
    end

    assign trace_reset = trace_reset_q;

    // Drop ready in the cycle that power good falls
    assign domain_ready = power_good_synced & ~trace_reset_q;

    // Register the clamp control
    // One flop drives every clamp, so that the control reaches the clamps
    // straight from a register and not through the ready logic in Select.
    always @(posedge clock) begin
        if (reset) begin
            clamp_q <= 1'b1;
        end else begin
            clamp_q <= power_isolate | ~domain_ready;
        end
    end

    // Take the clamp control from the pin in test mode
    // The clamp and ready flops are scan flops, so their contents are
    // meaningless while the chains shift.
    assign clamp = test_mode ? power_isolate : clamp_q;

    assign trace_clock_enable = power_good_synced;

    // Gate the trace clock while power is away
    clock_gate u_trace_clock_gate (
        .clock(clock),
        .enable(power_good_synced),
        .test_enable(scan_enable),
        .gated_clock(trace_clock)
    );

endmodule
