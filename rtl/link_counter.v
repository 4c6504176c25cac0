module link_counter (
    input             clk,
    input             rst_n,
    input             clear,
    input      [6:0]  increment,
    output reg [15:0] count
);

    wire [16:0] total;

    assign total = {1'b0, count} + {10'd0, increment};

    // saturates at all ones
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= 16'd0;
        else if (clear)
            count <= 16'd0;
        else if (total[16])
            count <= 16'hFFFF;
        else
            count <= total[15:0];
    end

endmodule
