// Kit clock gate cell for the proofs
// Its latch is transparent while CLK is low and holds ENA or SE from each
// rising edge, and GCLK is CLK and the latch, as in the kit's model. Read
// with -icells: the latch is Yosys's own $dlatch cell, enabled by CLK low,
// which formalff -declockgate takes as a gate on CLK.

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    wire latched;

    \$dlatch #(
        .WIDTH(1),
        .EN_POLARITY(1'b0)
    ) latch (
        .EN(CLK),
        .D(ENA | SE),
        .Q(latched)
    );

    assign GCLK = CLK & latched;

endmodule
