module link_capture (
    input             clk,
    input             rst_n,
    input      [39:0] link_data,
    output reg [39:0] captured
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            captured <= 40'd0;
        else
            captured <= link_data;
    end

endmodule
