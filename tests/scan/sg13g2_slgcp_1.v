// read_liberty leaves the kit's clock gates without a function, because the
// Liberty gives them a statetable

module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable_latched;

    // latch open while CLK is low
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latched <= GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
