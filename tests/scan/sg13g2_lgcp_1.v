module sg13g2_lgcp_1 (
    input  CLK,
    input  GATE,
    output GCLK
);

    reg enable_latched;

    // latch open while CLK is low
    always @(CLK or GATE)
        if (!CLK)
            enable_latched <= GATE;

    assign GCLK = CLK & enable_latched;

endmodule
