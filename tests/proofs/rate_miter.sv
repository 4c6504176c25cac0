module rate_miter #(
    parameter LINK = 0
) (
    input       clk,
    input       rst_n,
    input       run_start,
    input [3:0] buf_mark
);

    wire [10:0] interval0_a, interval1_a, interval2_a, interval3_a;
    wire overflow0_a, overflow1_a, overflow2_a, overflow3_a;
    wire [2:0] lines0_a, lines1_a, lines2_a, lines3_a;
    wire [13:0] sum0_a, sum1_a, sum2_a, sum3_a;
    wire [13:0] result0_a, result1_a, result2_a, result3_a;
    wire valid0_a, valid1_a, valid2_a, valid3_a;
    wire [5:0] apart_a;
    wire [3:0] rate_a;
    wire [10:0] interval0_b, interval1_b, interval2_b, interval3_b;
    wire overflow0_b, overflow1_b, overflow2_b, overflow3_b;
    wire [2:0] lines0_b, lines1_b, lines2_b, lines3_b;
    wire [13:0] sum0_b, sum1_b, sum2_b, sum3_b;
    wire [13:0] result0_b, result1_b, result2_b, result3_b;
    wire valid0_b, valid1_b, valid2_b, valid3_b;
    wire [5:0] apart_b;
    wire [3:0] rate_b;

    // other inputs reach no rate block, which the proof script checks
    release_unit u_original (
        .clk (clk),
        .rst_n (rst_n),
        .run (1'b0),
        .run_start (run_start),
        .buf_valid (4'd0),
        .buf_sol (4'd0),
        .buf_status (4'd0),
        .buf_line (44'd0),
        .buf_result (16'd0),
        .buf_count (16'd0),
        .buf_high (4'd0),
        .buf_reset (4'd0),
        .buf_mark (buf_mark),
        .datapath_busy (1'b0),
        .rel_rate (rate_a),
        .apart (apart_a),
        .\g_rate[0].interval (interval0_a),
        .\g_rate[0].overflow (overflow0_a),
        .\g_rate[0].lines (lines0_a),
        .\g_rate[0].sum (sum0_a),
        .\g_rate[0].result (result0_a),
        .\g_rate[0].valid (valid0_a),
        .\g_rate[1].interval (interval1_a),
        .\g_rate[1].overflow (overflow1_a),
        .\g_rate[1].lines (lines1_a),
        .\g_rate[1].sum (sum1_a),
        .\g_rate[1].result (result1_a),
        .\g_rate[1].valid (valid1_a),
        .\g_rate[2].interval (interval2_a),
        .\g_rate[2].overflow (overflow2_a),
        .\g_rate[2].lines (lines2_a),
        .\g_rate[2].sum (sum2_a),
        .\g_rate[2].result (result2_a),
        .\g_rate[2].valid (valid2_a),
        .\g_rate[3].interval (interval3_a),
        .\g_rate[3].overflow (overflow3_a),
        .\g_rate[3].lines (lines3_a),
        .\g_rate[3].sum (sum3_a),
        .\g_rate[3].result (result3_a),
        .\g_rate[3].valid (valid3_a)
    );

    release_unit_mutant u_mutant (
        .clk (clk),
        .rst_n (rst_n),
        .run (1'b0),
        .run_start (run_start),
        .buf_valid (4'd0),
        .buf_sol (4'd0),
        .buf_status (4'd0),
        .buf_line (44'd0),
        .buf_result (16'd0),
        .buf_count (16'd0),
        .buf_high (4'd0),
        .buf_reset (4'd0),
        .buf_mark (buf_mark),
        .datapath_busy (1'b0),
        .rel_rate (rate_b),
        .apart (apart_b),
        .\g_rate[0].interval (interval0_b),
        .\g_rate[0].overflow (overflow0_b),
        .\g_rate[0].lines (lines0_b),
        .\g_rate[0].sum (sum0_b),
        .\g_rate[0].result (result0_b),
        .\g_rate[0].valid (valid0_b),
        .\g_rate[1].interval (interval1_b),
        .\g_rate[1].overflow (overflow1_b),
        .\g_rate[1].lines (lines1_b),
        .\g_rate[1].sum (sum1_b),
        .\g_rate[1].result (result1_b),
        .\g_rate[1].valid (valid1_b),
        .\g_rate[2].interval (interval2_b),
        .\g_rate[2].overflow (overflow2_b),
        .\g_rate[2].lines (lines2_b),
        .\g_rate[2].sum (sum2_b),
        .\g_rate[2].result (result2_b),
        .\g_rate[2].valid (valid2_b),
        .\g_rate[3].interval (interval3_b),
        .\g_rate[3].overflow (overflow3_b),
        .\g_rate[3].lines (lines3_b),
        .\g_rate[3].sum (sum3_b),
        .\g_rate[3].result (result3_b),
        .\g_rate[3].valid (valid3_b)
    );

    reg start = 1'b1;
    always @(posedge clk)
        start <= 1'b0;
    always @*
        if (start)
            assume (!rst_n);

    // the copies differ only in the changed register of link LINK, and only
    // while that link's next line start clears it unread
    always @* begin
        assert (rate_a == rate_b);
        assert (apart_a == apart_b);
        assert (interval0_a == interval0_b);
        assert (overflow0_a == overflow0_b);
        assert (lines0_a == lines0_b);
        assert ((sum0_a == sum0_b) || ((LINK == 0) && overflow0_a));
        assert (result0_a == result0_b);
        assert (valid0_a == valid0_b);
        assert (interval1_a == interval1_b);
        assert (overflow1_a == overflow1_b);
        assert (lines1_a == lines1_b);
        assert (sum1_a == sum1_b);
        assert ((result1_a == result1_b) || ((LINK == 1) && !valid1_a));
        assert (valid1_a == valid1_b);
        assert (interval2_a == interval2_b);
        assert (overflow2_a == overflow2_b);
        assert (lines2_a == lines2_b);
        assert (sum2_a == sum2_b);
        assert (result2_a == result2_b);
        assert (valid2_a == valid2_b);
        assert (interval3_a == interval3_b);
        assert (overflow3_a == overflow3_b);
        assert (lines3_a == lines3_b);
        assert (sum3_a == sum3_b);
        assert (result3_a == result3_b);
        assert (valid3_a == valid3_b);
    end

endmodule
