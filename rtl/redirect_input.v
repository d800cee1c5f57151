// Redirect input

module redirect_input (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,

    input  wire         redirect_valid,
    input  wire [46:0]  redirect_address,
    input  wire [31:0]  redirect_history,

    input  wire         trace_enable,
    input  wire         trace_sweep_done,

    output wire         fetch_hold,
    output wire         squash,
    output wire [46:0]  squash_start,
    output wire [31:0]  squash_history,
    output wire         started,

    output wire         lookup_valid,
    output wire [35:0]  lookup_way_index,
    output wire [3:0]   lookup_way_valid,
    output wire [15:0]  lookup_start_tag,
    output wire [47:0]  lookup_path_tag,
    output wire [4:0]   lookup_start_low,
    output wire [31:0]  lookup_history,
    output wire [8:0]   lookup_fallback_index
);

    reg        redirect_q;
    reg [46:0] address_q;
    reg [31:0] history_q;
    reg        started_q;

    // Take every redirect outside reset
    wire taken = redirect_valid & ~reset;

    always @(posedge clock) begin
        if (reset) begin
            redirect_q <= 1'b0;
            started_q <= 1'b0;
        end else begin
            redirect_q <= redirect_valid;
            started_q <= started_q | redirect_valid;
        end
    end

    // Capture the redirect on a gated clock
    // The enable comes straight from the redirect_valid port, whose budget
    // still meets the gate's setup at its early clock pin. The registers have
    // no reset, and reset only closes the gate.
    wire redirect_clock;

    clock_gate u_redirect_clock_gate (
        .clock(clock),
        .enable(taken),
        .test_enable(scan_enable),
        .gated_clock(redirect_clock)
    );

    always @(posedge redirect_clock) begin
        address_q <= redirect_address;
        history_q <= redirect_history;
    end

    // Hide the old path from the cycle after the redirect
    assign fetch_hold = taken;

    // Squash the loop and flush the FTQ in cycle 1
    assign squash = redirect_q;
    assign squash_start = address_q;
    assign squash_history = history_q;
    assign started = started_q;

    // Hash the redirect for its own lookup
    index_hash u_redirect_hash (
        .start(address_q),
        .history(history_q),
        .way_index(lookup_way_index),
        .way_valid(lookup_way_valid),
        .start_tag(lookup_start_tag),
        .path_tag(lookup_path_tag),
        .fallback_index(lookup_fallback_index)
    );

    assign lookup_valid = redirect_q & trace_sweep_done & trace_enable;
    assign lookup_start_low = address_q[4:0];
    assign lookup_history = history_q;

endmodule
