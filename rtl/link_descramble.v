module link_descramble (
    input             clk,
    input             rst_n,
    input      [39:0] captured,
    output reg [39:0] descrambled
);

    reg  [9:0]  history;
    wire [49:0] raw;
    wire [39:0] plain;

    // raw[10 + n] is received bit n of this cycle, raw[9:0] the last ten of the cycle before
    assign raw = {captured, history};

    // nrzi then x^9 + x^4 + 1: d(n) = y(n) ^ y(n-4) ^ y(n-9), y(n) = r(n) ^ r(n-1)
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 40; bit_index = bit_index + 1) begin : decode
            assign plain[bit_index] = raw[bit_index + 10] ^ raw[bit_index + 9]
                                    ^ raw[bit_index + 6] ^ raw[bit_index + 5]
                                    ^ raw[bit_index + 1] ^ raw[bit_index];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 10'd0;
            descrambled <= 40'd0;
        end else begin
            history <= captured[39:30];
            descrambled <= plain;
        end
    end

endmodule
