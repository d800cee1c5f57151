// A register behind the clock gate, for the proof of the gate model

// Two bits, one with a synchronous reset as the sweep's registers have
module gate_flop (
    input  wire       clock,
    input  wire       enable,
    input  wire       test_enable,
    input  wire       reset,
    input  wire [1:0] d,
    output reg  [1:0] q
);

    wire gated_clock;

    clock_gate u_clock_gate (
        .clock(clock),
        .enable(enable),
        .test_enable(test_enable),
        .gated_clock(gated_clock)
    );

    always @(posedge gated_clock) begin
        q[0] <= d[0];
        if (reset) begin
            q[1] <= 1'b0;
        end else begin
            q[1] <= d[1];
        end
    end

endmodule
