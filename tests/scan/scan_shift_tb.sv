`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
    localparam int CHAINS = 20;
`else
    localparam int CHAINS = 4;
`endif
    localparam int MAX_CYCLES = 16384;
    localparam real PERIOD = 40.0;

    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

    // link data
    // with LINK_DATA_X the link data stays unknown for the whole flush, so
    // that any path from it into a shifted bit shows as X at scan_out
`ifdef LINK_DATA_X
    wire [39:0] link_data = 40'bx;
`else
    wire [39:0] link_data = 40'd0;
`endif

    // design under test
    // functional inputs are held low and every reset inactive
`ifdef TOP_LEVEL
    badajoz dut (
        .lclk0              (clk),
        .link0_rst_n        (1'b1),
        .link0_data         (link_data),
        .lclk1              (clk),
        .link1_rst_n        (1'b1),
        .link1_data         (link_data),
        .lclk2              (clk),
        .link2_rst_n        (1'b1),
        .link2_data         (link_data),
        .lclk3              (clk),
        .link3_rst_n        (1'b1),
        .link3_data         (link_data),
        .cclk               (clk),
        .rclk               (clk),
        .core_rst_n         (1'b1),
        .ring_rst_n         (1'b1),
        .ring_in_data       (8'd0),
        .ring_in_valid      (1'b0),
        .ring_out_data      (),
        .ring_out_valid     (),
        .raster_data        (),
        .raster_valid       (),
        .raster_ready       (1'b0),
        .raster_line_start  (),
        .raster_frame_start (),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );
`else
    sdi_link dut (
        .lclk           (clk),
        .link_rst_n     (1'b1),
        .link_data      (link_data),
        .cclk           (clk),
        .rclk           (clk),
        .core_rst_n     (1'b1),
        .ring_rst_n     (1'b1),
        .analysis_run   (1'b0),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid (),
        .ring_busy      (),
        .buf_valid      (),
        .buf_sol        (),
        .buf_status     (),
        .buf_line       (),
        .buf_data       (),
        .buf_count      (),
        .buf_high       (),
        .buf_reset      (),
        .buf_mark       (),
        .buf_pop        (1'b0),
        .buf_flush      (1'b0),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`endif

    // chain lengths and polarities
    int length [CHAINS];
    bit invert [CHAINS];
    int window = 400;
    int cycles;

    initial begin
        int longest;
        void'($value$plusargs("window=%d", window));
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            string name;
            int value;
            name = $sformatf("length%0d=%%d", c);
            value = -1;
            void'($value$plusargs(name, value));
            if (value < 0) begin
                $display("scan_shift FAIL no +length%0d given", c);
                $finish;
            end
            length[c] = value;
            name = $sformatf("invert%0d=%%d", c);
            value = 0;
            void'($value$plusargs(name, value));
            invert[c] = value != 0;
            if (length[c] > longest)
                longest = length[c];
        end
        cycles = longest + window;
`ifdef LINK_DATA_X
        $display("scan_shift link data held at X");
`endif
        if (cycles > MAX_CYCLES) begin
            $display("scan_shift FAIL %0d shift cycles are more than the testbench holds (%0d)", cycles, MAX_CYCLES);
            $finish;
        end
    end

    // pattern
    // each chain gets 24 zeros, 24 ones and then its own PRBS-15 phase, so
    // that swapped or merged chains show as wrong bits
    logic pattern [CHAINS][MAX_CYCLES];
    logic observed [CHAINS][MAX_CYCLES];

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            logic [14:0] state;
            state = 15'h2b69 + 15'(c * 977);
            for (int t = 0; t < MAX_CYCLES; t++) begin
                if (t < 24)
                    pattern[c][t] = 1'b0;
                else if (t < 48)
                    pattern[c][t] = 1'b1;
                else begin
                    pattern[c][t] = state[14];
                    state = {state[13:0], state[14] ^ state[13]};
                end
            end
        end
    end

    // shift
    // scan_in changes and scan_out is sampled at the falling edge, half a
    // period away from every rising edge
    initial begin
        int failed;
        int checked_total;

        #1;
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                observed[c][t] = scan_out[c];
                scan_in[c] = pattern[c][t];
            end
        end
        @(negedge clk);

        // verdict
        failed = 0;
        checked_total = 0;
        for (int c = 0; c < CHAINS; c++) begin
            int wrong;
            int unknown;
            int first_wrong;
            int first_unknown;
            int checked;
            wrong = 0;
            unknown = 0;
            first_wrong = -1;
            first_unknown = -1;
            checked = cycles - length[c];
            for (int t = length[c]; t < cycles; t++) begin
                logic expected;
                expected = pattern[c][t - length[c]] ^ invert[c];
                if (observed[c][t] !== 1'b0 && observed[c][t] !== 1'b1) begin
                    unknown++;
                    if (first_unknown < 0)
                        first_unknown = t;
                end else if (observed[c][t] !== expected)
                    wrong++;
                if (observed[c][t] !== expected && first_wrong < 0)
                    first_wrong = t;
            end
            checked_total += checked;
            if (wrong == 0 && unknown == 0) begin
                $display("chain %0d length %0d bits %0d PASS", c, length[c], checked);
            end else begin
                int delay;
                failed++;
                delay = matching_delay(c);
                if (delay >= 0)
                    $display("chain %0d length %0d bits %0d FAIL %0d wrong, %0d unknown, first at cycle %0d, output matches a length of %0d",
                             c, length[c], checked, wrong, unknown, first_wrong, delay);
                else
                    $display("chain %0d length %0d bits %0d FAIL %0d wrong, %0d unknown, first at cycle %0d, output matches no length",
                             c, length[c], checked, wrong, unknown, first_wrong);
                if (unknown > 0)
                    $display("scan_shift FAIL X at scan_out[%0d] in %0d of %0d bits, first at cycle %0d",
                             c, unknown, checked, first_unknown);
            end
        end

        if (failed == 0)
            $display("scan_shift PASS %0d chains, %0d bits in %0d cycles", CHAINS, checked_total, cycles);
        else
            $display("scan_shift FAIL %0d of %0d chains", failed, CHAINS);
        $finish;
    end

    // for a failing chain, the delay at which the output does match the
    // pattern, if any, tells a wrong length from a broken link
    function automatic int matching_delay(int c);
        int found;
        found = -1;
        for (int delay = 0; delay + 100 <= cycles && found < 0; delay++) begin
            bit match;
            match = 1'b1;
            for (int t = delay; t < cycles && match; t++)
                if (observed[c][t] !== (pattern[c][t - delay] ^ invert[c]))
                    match = 1'b0;
            if (match)
                found = delay;
        end
        return found;
    endfunction

endmodule
