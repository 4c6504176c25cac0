module ebuf_check (
    input        lclk,
    input        cclk,
    input        link_rst_n,
    input        core_rst_n,
    input        link_run,
    input        analysis_run,
    input        ring_pending,
    input        entry_valid,
    input        entry_sol,
    input        entry_status,
    input [10:0] entry_line,
    input [39:0] entry_data,
    input        buf_pop,
    input        buf_flush
);

    wire       lclk_gated;
    wire       write_rst_n;
    wire       read_rst_n;
    wire       read_clear;
    wire       run;
    wire       write_stage1, write_stage2, write_stage3;
    wire       clear_stage1, clear_stage2, clear_stage3;
    wire       skipping;
    wire       full;
    wire [3:0] count;
    wire [8:0] write_pointer, write_gray, release_pointer_l, release_sync1, release_sync2;
    wire [8:0] write_sync1, write_sync2, write_pointer_c, read_pointer, release_pointer, release_gray;
    wire       read_enable, fetching, read_valid;

    // the partition's clocks and resets, with the ring reset held off
    link_clocks u_clocks (
        .lclk (lclk), .cclk (cclk), .rclk (1'b0),
        .link_rst_n (link_rst_n), .core_rst_n (core_rst_n), .ring_rst_n (1'b1), .test_mode (1'b0),
        .link_run (link_run), .analysis_run (analysis_run), .ring_pending (ring_pending),
        .lclk_gated (lclk_gated), .link_rst_l_n (), .write_rst_l_n (write_rst_n), .cross_rst_l_n (),
        .read_rst_c_n (read_rst_n), .read_clear_c (read_clear), .cross_rst_r_n (), .run (run), .restart (),
        .\u_write_rst.stage1 (write_stage1), .\u_write_rst.stage2 (write_stage2), .\u_write_rst.stage3 (write_stage3),
        .\u_read_rst.stage1 (clear_stage1), .\u_read_rst.stage2 (clear_stage2), .\u_read_rst.stage3 (clear_stage3)
    );

    link_ebuf u_ebuf (
        .lclk (lclk_gated), .write_rst_n (write_rst_n), .run (run),
        .entry_valid (entry_valid), .entry_sol (entry_sol), .entry_status (entry_status),
        .entry_line (entry_line), .entry_data (entry_data), .truncate_event (),
        .cclk (cclk), .read_rst_n (read_rst_n), .read_clear (read_clear),
        .buf_valid (), .buf_sol (), .buf_status (), .buf_line (), .buf_data (), .buf_count (count),
        .buf_high (), .buf_reset (), .buf_mark (), .buf_pop (buf_pop), .buf_flush (buf_flush),
        .skipping (skipping), .full (full),
        .write_pointer (write_pointer), .write_gray (write_gray), .release_pointer_l (release_pointer_l),
        .\u_release_sync.stage1 (release_sync1), .\u_release_sync.stage2 (release_sync2),
        .\u_write_sync.stage1 (write_sync1), .\u_write_sync.stage2 (write_sync2),
        .write_pointer_c (write_pointer_c), .read_pointer (read_pointer), .release_pointer (release_pointer),
        .release_gray (release_gray), .read_enable (read_enable), .fetching (fetching), .read_valid (read_valid)
    );

    // clock edges and reset history
    reg        lclk_last;
    reg        cclk_last;
    reg        link_rst_last = 1'b1;
    reg        core_rst_last = 1'b1;
    reg  [1:0] link_edges = 2'd0;
    reg  [1:0] core_edges = 2'd0;
    wire       lclk_rise = lclk & !lclk_last;
    wire       cclk_rise = cclk & !cclk_last;

    // An edge counts towards a reset only if the reset was already low in the
    // step before it, because a flop samples its input from that step.
    always @($global_clock) begin
        lclk_last <= lclk;
        cclk_last <= cclk;
        link_rst_last <= link_rst_n;
        core_rst_last <= core_rst_n;

        if (link_rst_n)
            link_edges <= 2'd0;
        else if (cclk_rise && !link_rst_last && link_edges != 2'd3)
            link_edges <= link_edges + 2'd1;

        if (core_rst_n)
            core_edges <= 2'd0;
        else if (lclk_rise && !core_rst_last && core_edges != 2'd3)
            core_edges <= core_edges + 2'd1;
    end

    // both resets asserted at the start
    reg start = 1'b1;
    always @($global_clock)
        start <= 1'b0;
    always @*
        if (start)
            assume (!link_rst_n && !core_rst_n);

    // A reset is released only after the far clock has given three edges,
    // which the specified minimum length covers, or while the other reset is
    // still asserted. The second case is a core reset applied together with
    // the link reset while lclk is stopped.
    always @* begin
        if (link_rst_n && !link_rst_last)
            assume (link_edges == 2'd3 || !core_rst_n);
        if (core_rst_n && !core_rst_last)
            assume (core_edges == 2'd3 || !link_rst_n);
    end

    // reset synchronizers
    always @* begin
        if (link_rst_n && core_rst_n) begin
            assert (write_stage1 || !write_stage2);
            assert (write_stage2 || !write_stage3);
            assert (clear_stage1 || !clear_stage2);
        end
        if (!core_rst_n && core_edges >= 2'd1)
            assert (!write_stage2);
        if (!core_rst_n && core_edges >= 2'd2)
            assert (!write_stage3);
        if (!link_rst_n && link_edges >= 2'd1)
            assert (!clear_stage2 && write_sync1 == 9'd0);
        if (!link_rst_n && link_edges >= 2'd2)
            assert (!clear_stage3 && write_sync2 == 9'd0);
    end

    // read side empty and at pointer zero
    wire read_idle = (write_sync1 == 9'd0) && (write_sync2 == 9'd0) && (write_pointer_c == 9'd0) &&
                     (read_pointer == 9'd0) && !read_enable && !fetching && !read_valid && (count == 4'd0) &&
                     (release_pointer == 9'd0) && (release_gray == 9'd0);

    // Nothing is written while the buffer skips. The read side can still hold
    // old entries early in a link reset, but is idle once it has seen the reset
    // and stays so until the write side leaves the skip.
    always @*
        if (skipping) begin
            assert (write_pointer == 9'd0);
            assert (write_gray == 9'd0);
            assert (release_sync1 == 9'd0);
            assert (release_sync2 == 9'd0);
            assert (release_pointer_l == 9'd0);
            if (link_rst_n || link_edges == 2'd3)
                assert (read_idle);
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
