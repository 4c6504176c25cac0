module link_crc_step (
    input      [17:0] crc_in,
    input      [19:0] data,
    output reg [17:0] crc_out
);

    reg     feedback;
    integer index;

    // x^18 + x^5 + x^4 + 1, least significant bit first, two words a cycle
    always @* begin
        crc_out = crc_in;
        for (index = 0; index < 20; index = index + 1) begin
            feedback = crc_out[0] ^ data[index];
            crc_out = {feedback, crc_out[17:1]};
            crc_out[13] = crc_out[13] ^ feedback;
            crc_out[12] = crc_out[12] ^ feedback;
        end
    end

endmodule
