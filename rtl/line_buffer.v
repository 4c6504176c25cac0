module line_buffer (
    input              clk,
    input      [9:0]   wr_en,
    input      [99:0]  wr_addr,
    input      [319:0] wr_data,
    input      [9:0]   rd_en,
    input      [99:0]  rd_addr,
    output reg [319:0] rd_data
);

    wire [319:0] dout;

    sram_2p_1024x32 u_lb0 (
        .wr_clk  (clk),
        .wr_en   (wr_en[0]),
        .wr_addr (wr_addr[9:0]),
        .wr_data (wr_data[31:0]),
        .rd_clk  (clk),
        .rd_en   (rd_en[0]),
        .rd_addr (rd_addr[9:0]),
        .rd_data (dout[31:0])
    );

    sram_2p_1024x32 u_lb1 (
        .wr_clk  (clk),
        .wr_en   (wr_en[1]),
        .wr_addr (wr_addr[19:10]),
        .wr_data (wr_data[63:32]),
        .rd_clk  (clk),
        .rd_en   (rd_en[1]),
        .rd_addr (rd_addr[19:10]),
        .rd_data (dout[63:32])
    );

    sram_2p_1024x32 u_lb2 (
        .wr_clk  (clk),
        .wr_en   (wr_en[2]),
        .wr_addr (wr_addr[29:20]),
        .wr_data (wr_data[95:64]),
        .rd_clk  (clk),
        .rd_en   (rd_en[2]),
        .rd_addr (rd_addr[29:20]),
        .rd_data (dout[95:64])
    );

    sram_2p_1024x32 u_lb3 (
        .wr_clk  (clk),
        .wr_en   (wr_en[3]),
        .wr_addr (wr_addr[39:30]),
        .wr_data (wr_data[127:96]),
        .rd_clk  (clk),
        .rd_en   (rd_en[3]),
        .rd_addr (rd_addr[39:30]),
        .rd_data (dout[127:96])
    );

    sram_2p_1024x32 u_lb4 (
        .wr_clk  (clk),
        .wr_en   (wr_en[4]),
        .wr_addr (wr_addr[49:40]),
        .wr_data (wr_data[159:128]),
        .rd_clk  (clk),
        .rd_en   (rd_en[4]),
        .rd_addr (rd_addr[49:40]),
        .rd_data (dout[159:128])
    );

    sram_2p_1024x32 u_lb5 (
        .wr_clk  (clk),
        .wr_en   (wr_en[5]),
        .wr_addr (wr_addr[59:50]),
        .wr_data (wr_data[191:160]),
        .rd_clk  (clk),
        .rd_en   (rd_en[5]),
        .rd_addr (rd_addr[59:50]),
        .rd_data (dout[191:160])
    );

    sram_2p_1024x32 u_lb6 (
        .wr_clk  (clk),
        .wr_en   (wr_en[6]),
        .wr_addr (wr_addr[69:60]),
        .wr_data (wr_data[223:192]),
        .rd_clk  (clk),
        .rd_en   (rd_en[6]),
        .rd_addr (rd_addr[69:60]),
        .rd_data (dout[223:192])
    );

    sram_2p_1024x32 u_lb7 (
        .wr_clk  (clk),
        .wr_en   (wr_en[7]),
        .wr_addr (wr_addr[79:70]),
        .wr_data (wr_data[255:224]),
        .rd_clk  (clk),
        .rd_en   (rd_en[7]),
        .rd_addr (rd_addr[79:70]),
        .rd_data (dout[255:224])
    );

    sram_2p_1024x32 u_lb8 (
        .wr_clk  (clk),
        .wr_en   (wr_en[8]),
        .wr_addr (wr_addr[89:80]),
        .wr_data (wr_data[287:256]),
        .rd_clk  (clk),
        .rd_en   (rd_en[8]),
        .rd_addr (rd_addr[89:80]),
        .rd_data (dout[287:256])
    );

    sram_2p_1024x32 u_lb9 (
        .wr_clk  (clk),
        .wr_en   (wr_en[9]),
        .wr_addr (wr_addr[99:90]),
        .wr_data (wr_data[319:288]),
        .rd_clk  (clk),
        .rd_en   (rd_en[9]),
        .rd_addr (rd_addr[99:90]),
        .rd_data (dout[319:288])
    );

    // output capture beside the macro pins
    always @(posedge clk) begin
        rd_data <= dout;
    end

endmodule
