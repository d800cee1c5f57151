// AHB request clear proof

// The AHB reset synchronizer and the bridge as next_fetch_predictor wires them
// The model is taken through clk2fflogic (multiclock on), where each solver
// step is an instant of time and ahb_clk is a free input. The asynchronous
// clears then act in the step where ahb_reset_n falls, and ahb_reset_n can
// fall and rise again between two edges without either edge seeing it low.
// async2sync would tie every change of ahb_reset_n to the next edge, so it
// cannot show the short pulse, the one case in which the bridge reaches a
// release edge without a reset edge before it.
module request_clear #(
    parameter FROM_RESET = 0
) (
    input  wire        ahb_clk,
    input  wire        ahb_reset_n,
    input  wire        scan_enable,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    input  wire        acknowledge,
    input  wire [31:0] response_read_data,
    input  wire        response_error,
    input  wire        core_reset_active
);

    wire ahb_reset;
    wire request;

    async_reset_synchronizer u_ahb_reset_synchronizer (
        .clock(ahb_clk),
        .reset_n(ahb_reset_n),
        .reset(ahb_reset)
    );

    ahb_bridge u_ahb_bridge (
        .clock(ahb_clk),
        .reset(ahb_reset),
        .reset_n(ahb_reset_n),
        .scan_enable(scan_enable),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hreadyout(),
        .ahb_hresp(),
        .ahb_hrdata(),
        .request(request),
        .request_address(),
        .request_write(),
        .request_write_data(),
        .acknowledge(acknowledge),
        .response_read_data(response_read_data),
        .response_error(response_error),
        .core_reset_active(core_reset_active)
    );

    // Keep the previous step
    reg started = 1'b0;
    reg clock_before;
    reg reset_n_before;
    reg reset_before;

    always @($global_clock) begin
        started <= 1'b1;
        clock_before <= ahb_clk;
        reset_n_before <= ahb_reset_n;
        reset_before <= ahb_reset;
    end

    // Find the rising edges of ahb_clk
    // Every flop takes its D from the step before the edge, so the values a
    // flop samples at an edge are the ones kept above.
    wire clock_rise = started & ahb_clk & ~clock_before;

    // Count the edges since ahb_reset_n was last low
    reg       reset_seen = 1'b0;
    reg [1:0] release_edges;

    always @($global_clock) begin
        if (!ahb_reset_n) begin
            reset_seen <= 1'b1;
            release_edges <= 2'd0;
        end else if (clock_rise && release_edges != 2'd2) begin
            release_edges <= release_edges + 2'd1;
        end
    end

    // Hold ahb_reset_n across each edge
    // A release at an edge is the removal case that the constraints leave
    // untimed, and the request flop's D is shown to be 0 there instead.
    always @(*) begin
        if (clock_rise) begin
            assume (ahb_reset_n == reset_n_before);
        end
    end

    // Start from a power-up reset when asked
    // The proof starts from any state. A fault run starts with ahb_reset_n
    // low until one edge has reset the bridge, so its counterexample is one
    // the chip can reach.
    reg reset_edge_seen = 1'b0;

    always @($global_clock) begin
        if (clock_rise && !ahb_reset_n) begin
            reset_edge_seen <= 1'b1;
        end
    end

    always @(*) begin
        if (FROM_RESET && !reset_edge_seen) begin
            assume (!ahb_reset_n);
        end
    end

    // Check the reset and the request
    // At an edge with ahb_reset_n high, request holds what the flop sampled,
    // so request_low_in_reset checks the flop's D in each step before an edge
    // in which reset is high. The last check combines the two before it for
    // the release edge and the one after it.
    always @(*) begin
        if (!ahb_reset_n) begin
            reset_follows_clear: assert (ahb_reset);
            request_follows_clear: assert (!request);
        end
        if (clock_rise && reset_seen && release_edges != 2'd2) begin
            reset_held_two_edges: assert (reset_before);
        end
        if (clock_rise && ahb_reset_n && reset_before) begin
            request_low_in_reset: assert (!request);
        end
        if (clock_rise && reset_seen && release_edges != 2'd2) begin
            request_low_after_release: assert (!request);
        end
    end

endmodule
