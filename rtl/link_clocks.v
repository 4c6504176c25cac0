module link_clocks (
    input  lclk,
    input  cclk,
    input  rclk,
    input  link_rst_n,
    input  core_rst_n,
    input  ring_rst_n,
    input  test_mode,
    input  link_run,
    input  analysis_run,
    input  ring_pending,
    output lclk_gated,
    output link_rst_l_n,
    output write_rst_l_n,
    output cross_rst_l_n,
    output read_rst_c_n,
    output read_clear_c,
    output cross_rst_r_n,
    output run,
    output restart
);

    wire [1:0] run_sync;
    reg        gate_enable;
    reg  [5:0] run_history;

    // reset synchronizers, lclk ones on the ungated clock
    // A domain's own reset clears its registers at once. The reset of another
    // domain reaches them a clock edge after being sampled, so that no register
    // that this reset does not clear sees the change between edges.
    reset_sync u_link_rst (
        .clk       (lclk),
        .rst_n     (link_rst_n),
        .test_mode (test_mode),
        .rst_n_out (link_rst_l_n)
    );

    reset_cross u_write_rst (
        .clk       (lclk),
        .rst_n     (link_rst_n),
        .far_rst_n (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (write_rst_l_n)
    );

    // the lclk end of the ring crossing belongs to the ring's handshake, so a
    // link reset leaves it as it is and only the ring reset clears it
    reset_cross u_cross_rst_l (
        .clk       (lclk),
        .rst_n     (1'b1),
        .far_rst_n (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (cross_rst_l_n)
    );

    // the partition's cclk and rclk pins are already gated at the top
    // The read side's own reset is the core reset. A link reset reaches it as
    // a synchronous clear, brought in on cclk edges, so that its outputs to the
    // top change only at those edges.
    wire read_link_ok_c;

    reset_sync u_read_core_rst (
        .clk       (cclk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (read_rst_c_n)
    );

    reset_cross u_read_rst (
        .clk       (cclk),
        .rst_n     (core_rst_n),
        .far_rst_n (link_rst_n),
        .test_mode (test_mode),
        .rst_n_out (read_link_ok_c)
    );

    assign read_clear_c = ~read_link_ok_c;

    reset_sync u_cross_rst_r (
        .clk       (rclk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (cross_rst_r_n)
    );

    // run enables
    sync_2ff #(
        .WIDTH (2)
    ) u_run_sync (
        .clk   (lclk),
        .rst_n (link_rst_l_n),
        .d     ({link_run, analysis_run}),
        .q     (run_sync)
    );

    assign run = run_sync[1] & run_sync[0];

    // root gate
    always @(posedge lclk or negedge link_rst_l_n) begin
        if (!link_rst_l_n)
            gate_enable <= 1'b0;
        else
            gate_enable <= run | ring_pending;
    end

    // The gate also opens while the link is in reset. A reset synchronizer
    // that powers up low never falls, and in simulation the flops behind a
    // closed gate would then keep their power-up values.
    clock_gate u_lclk_gate (
        .clk       (lclk),
        .enable    (gate_enable | ~link_rst_l_n),
        .test_mode (test_mode),
        .gated_clk (lclk_gated)
    );

    // run start
    // The capture, descrambler and framer stages still hold the words from
    // before the clock stopped, and a reference among them would count
    // towards lock. The start is held for the six cycles these words take to
    // leave the framer's search window.
    always @(posedge lclk_gated or negedge link_rst_l_n) begin
        if (!link_rst_l_n)
            run_history <= 6'd0;
        else if (!run)
            run_history <= 6'd0;
        else
            run_history <= {run_history[4:0], 1'b1};
    end

    assign restart = run & ~run_history[5];

endmodule
