module framer_miter (
    input        clk,
    input        rst_n,
    input        restart,
    input [39:0] descrambled
);

    wire [39:0] aligned_a, aligned_b;
    wire        locked_a, locked_b;
    wire        lost_a, lost_b;
    wire [39:0] history1_a, history1_b;
    wire [39:1] history2_a, history2_b;
    wire [39:0] found_a, found_b;
    wire [39:0] position_a, position_b;
    wire [5:0]  shift_a, shift_b;
    wire        valid_a, valid_b;
    wire [1:0]  misses_a, misses_b;
    wire [10:0] quiet_a, quiet_b;

    link_framer u_original (
        .clk (clk), .rst_n (rst_n), .restart (restart), .descrambled (descrambled),
        .aligned (aligned_a), .locked (locked_a), .lock_lost (lost_a),
        .history1 (history1_a), .history2 (history2_a), .found (found_a), .position (position_a),
        .shift (shift_a), .position_valid (valid_a), .misses (misses_a), .quiet (quiet_a)
    );

    link_framer_mutant u_mutant (
        .clk (clk), .rst_n (rst_n), .restart (restart), .descrambled (descrambled),
        .aligned (aligned_b), .locked (locked_b), .lock_lost (lost_b),
        .history1 (history1_b), .history2 (history2_b), .found (found_b), .position (position_b),
        .shift (shift_b), .position_valid (valid_b), .misses (misses_b), .quiet (quiet_b)
    );

    reg start = 1'b1;
    reg aligned_differed = 1'b0;
    always @(posedge clk) begin
        start <= 1'b0;
        aligned_differed <= (aligned_a != aligned_b);
    end
    always @*
        if (start)
            assume (!rst_n);

    // the copies differ only in shift, and only while no lock position is held
    always @* begin
        assert (history1_a == history1_b);
        assert (history2_a == history2_b);
        assert (found_a == found_b);
        assert (position_a == position_b);
        assert (valid_a == valid_b);
        assert (misses_a == misses_b);
        assert (quiet_a == quiet_b);
        assert ((shift_a == shift_b) || (!valid_a && !locked_a));
        assert (!valid_a || (position_a == (40'd1 << shift_a)));
        assert (shift_a < 6'd40);
        assert (shift_b < 6'd40);
        assert (!locked_a || valid_a);
    end

    // The decoder reads its group only in a locked cycle or, through head_seen
    // and anc_group, in the cycle after, so aligned may differ only where the
    // framer is unlocked in both.
    always @* begin
        assert (locked_a == locked_b);
        assert (lost_a == lost_b);
        assert ((aligned_a == aligned_b) || !locked_a);
        assert (!aligned_differed || !locked_a);
    end

endmodule
