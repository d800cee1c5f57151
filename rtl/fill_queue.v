// Fill queue of whole traces

module fill_queue #(
    parameter WIDTH = 197
) (
    input  wire             clock,
    input  wire             core_clock,
    input  wire             clock_enable,
    input  wire             scan_enable,
    input  wire             reset,
    input  wire             push,
    input  wire [WIDTH-1:0] push_entry,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_entry,
    output reg              built,
    output reg              dropped
);

    // Each entry is written on its own gated clock.
    /* verilator lint_off MULTIDRIVEN */
    reg [WIDTH-1:0] entry_q [0:3];
    /* verilator lint_on MULTIDRIVEN */
    reg [1:0]       head_q;
    reg [1:0]       tail_q;
    reg [2:0]       count_q;

    // Drop the newest trace when all four entries are held
    // The pop of the same cycle is not looked at, which keeps the write grant
    // out of the push decision.
    wire full = count_q[2];
    wire accept = push & ~full;
    wire leave = pop & head_valid;

    always @(posedge clock) begin
        if (reset) begin
            head_q <= 2'd0;
            tail_q <= 2'd0;
            count_q <= 3'd0;
            built <= 1'b0;
            dropped <= 1'b0;
        end else begin
            if (accept) begin
                tail_q <= tail_q + 2'd1;
            end
            if (leave) begin
                head_q <= head_q + 2'd1;
            end
            count_q <= count_q + {2'd0, accept} - {2'd0, leave};
            built <= accept;
            dropped <= push & full;
        end
    end

    // Store the entry on its own gated clock
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : entry
            localparam [1:0] INDEX = i;

            wire entry_clock;

            clock_gate u_clock_gate (
                .clock(core_clock),
                .enable(clock_enable & accept & (tail_q == INDEX)),
                .test_enable(scan_enable),
                .gated_clock(entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_q[i] <= push_entry;
            end
        end
    endgenerate

    assign head_valid = count_q != 3'd0;
    assign head_entry = entry_q[head_q];

endmodule
