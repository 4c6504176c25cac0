module link_gray_decode (
    input      [8:0] gray,
    output reg [8:0] binary
);

    integer index;

    always @* begin
        binary[8] = gray[8];
        for (index = 7; index >= 0; index = index - 1) begin
            binary[index] = binary[index + 1] ^ gray[index];
        end
    end

endmodule
