module ebuf_check (
    input        lclk,
    input        cclk,
    input        reset_n,
    input        run,
    input        entry_valid,
    input        entry_sol,
    input        entry_status,
    input [10:0] entry_line,
    input [39:0] entry_data,
    input        buf_pop,
    input        buf_flush
);

    wire       write_rst_n;
    wire       read_rst_n;
    wire       write_stage1, write_stage2, read_stage1, read_stage2;
    wire       skipping;
    wire       full;
    wire [3:0] count;
    wire [8:0] write_pointer, write_gray, release_pointer_l, release_sync1, release_sync2;
    wire [8:0] write_sync1, write_sync2, write_pointer_c, read_pointer, release_pointer, release_gray;
    wire       read_enable, fetching, read_valid;

    // both sides leave the same reset, each through its own synchronizer
    reset_sync u_write_rst (
        .clk (lclk), .rst_n (reset_n), .test_mode (1'b0), .rst_n_out (write_rst_n),
        .stage1 (write_stage1), .stage2 (write_stage2)
    );

    reset_sync u_read_rst (
        .clk (cclk), .rst_n (reset_n), .test_mode (1'b0), .rst_n_out (read_rst_n),
        .stage1 (read_stage1), .stage2 (read_stage2)
    );

    link_ebuf u_ebuf (
        .lclk (lclk), .write_rst_n (write_rst_n), .run (run),
        .entry_valid (entry_valid), .entry_sol (entry_sol), .entry_status (entry_status),
        .entry_line (entry_line), .entry_data (entry_data), .truncate_event (),
        .cclk (cclk), .read_rst_n (read_rst_n), .read_clear (1'b0),
        .buf_valid (), .buf_sol (), .buf_status (), .buf_line (), .buf_data (), .buf_count (count),
        .buf_high (), .buf_reset (), .buf_mark (), .buf_pop (buf_pop), .buf_flush (buf_flush),
        .skipping (skipping), .full (full),
        .write_pointer (write_pointer), .write_gray (write_gray), .release_pointer_l (release_pointer_l),
        .\u_release_sync.stage1 (release_sync1), .\u_release_sync.stage2 (release_sync2),
        .\u_write_sync.stage1 (write_sync1), .\u_write_sync.stage2 (write_sync2),
        .write_pointer_c (write_pointer_c), .read_pointer (read_pointer), .release_pointer (release_pointer),
        .release_gray (release_gray), .read_enable (read_enable), .fetching (fetching), .read_valid (read_valid)
    );

    reg start = 1'b1;
    always @($global_clock)
        start <= 1'b0;
    always @*
        if (start)
            assume (!reset_n);

    // a synchronizer's second stage leaves reset only after its first
    always @* begin
        assert (write_stage1 || !write_stage2);
        assert (read_stage1 || !read_stage2);
    end

    // nothing is written while the buffer skips, and both sides left the same reset
    always @*
        if (skipping) begin
            assert (write_pointer == 9'd0);
            assert (write_gray == 9'd0);
            assert (write_sync1 == 9'd0);
            assert (write_sync2 == 9'd0);
            assert (write_pointer_c == 9'd0);
            assert (read_pointer == 9'd0);
            assert (!read_enable && !fetching && !read_valid);
            assert (count == 4'd0);
            assert (release_pointer == 9'd0);
            assert (release_gray == 9'd0);
            assert (release_sync1 == 9'd0);
            assert (release_sync2 == 9'd0);
            assert (release_pointer_l == 9'd0);
        end

    always @*
        assert (!(skipping && full));

endmodule

// read data is left free, which covers every memory content
module sram_2p_256x32 (
    input         wr_clk,
    input         wr_en,
    input  [7:0]  wr_addr,
    input  [31:0] wr_data,
    input         rd_clk,
    input         rd_en,
    input  [7:0]  rd_addr,
    output [31:0] rd_data
);

    (* anyseq *) wire [31:0] value;
    assign rd_data = value;

endmodule
