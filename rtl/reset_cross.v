module reset_cross (
    input  clk,
    input  rst_n,
    input  far_rst_n,
    input  test_mode,
    output rst_n_out
);

    reg  stage1;
    reg  stage2;
    reg  stage3;
    wire first_clear_n = rst_n & far_rst_n;

    // The far domain's reset clears only the first stage, which holds it while
    // this clock is stopped. The two stages behind it take it as a synchronizer,
    // so it reaches this domain on a clock edge. This domain's own reset clears
    // every stage at once.
    always @(posedge clk or negedge first_clear_n) begin
        if (!first_clear_n)
            stage1 <= 1'b0;
        else
            stage1 <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2 <= 1'b0;
            stage3 <= 1'b0;
        end else begin
            stage2 <= stage1;
            stage3 <= stage2;
        end
    end

    // test_mode keeps the domain out of reset while the chains shift
    assign rst_n_out = stage3 | test_mode;

endmodule
