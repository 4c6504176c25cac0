`timescale 1ns / 1ps

module clock_gating_tb;

    localparam real CCLK_PERIOD = 9.524;
    localparam real LCLK_PERIOD = 13.468;
    localparam real RCLK_PERIOD = 40.0;
    localparam real RESET_LENGTH = 160.0;

    // edges of a gated clock allowed after the last condition that runs it ends
    localparam [7:0] LCLK_STOP_EDGES = 8'd4;
    localparam [7:0] CCLK_STOP_EDGES = 8'd3;
    localparam [7:0] CCLK_DRAIN_EDGES = 8'd19;
    localparam [7:0] RCLK_STOP_EDGES = 8'd4;

    localparam real IDLE_TIME = 3000.0;
    localparam real RUN_TIME = 2000.0;
    localparam real GAP_TIME = 1000.0;
    localparam integer RESPONSE_CYCLES = 100;

    // node 0 is the top, nodes 1 to 4 are links 0 to 3
    localparam [15:0] TOP_ID = 16'h0000;
    localparam [15:0] CONTROL = 16'h0001;
    localparam [15:0] LOG_STATUS = 16'h0004;
    localparam [15:0] LINK_STATUS = 16'h0002;

    // clocks
    reg       cclk = 1'b0;
    reg       rclk = 1'b0;
    reg [3:0] lclk = 4'd0;

    always #(CCLK_PERIOD / 2.0) cclk = ~cclk;

    initial begin
        #3.1;
        forever #(RCLK_PERIOD / 2.0) rclk = ~rclk;
    end

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_lclk
            initial begin
                #(1.7 + 2.9 * link);
                forever #(LCLK_PERIOD / 2.0) lclk[link] = ~lclk[link];
            end
        end
    endgenerate

    // resets, asserted after a #0 so that every flop already waits on the falling edge
    reg       core_rst_n;
    reg       ring_rst_n;
    reg [3:0] link_rst_n;

    initial begin
        #0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        link_rst_n = 4'd0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        link_rst_n = 4'hf;
    end

    // ring host and raster sink
    reg  [7:0]   ring_in_data = 8'h00;
    reg          ring_in_valid = 1'b0;
    wire [7:0]   ring_out_data;
    wire         ring_out_valid;
    wire [159:0] raster_data;
    wire         raster_valid;
    wire         raster_line_start;
    wire         raster_frame_start;
    wire [19:0]  scan_out;

    // no video, the deserializers deliver zeros
    badajoz dut (
        .lclk0              (lclk[0]),
        .link0_rst_n        (link_rst_n[0]),
        .link0_data         (40'd0),
        .lclk1              (lclk[1]),
        .link1_rst_n        (link_rst_n[1]),
        .link1_data         (40'd0),
        .lclk2              (lclk[2]),
        .link2_rst_n        (link_rst_n[2]),
        .link2_data         (40'd0),
        .lclk3              (lclk[3]),
        .link3_rst_n        (link_rst_n[3]),
        .link3_data         (40'd0),
        .cclk               (cclk),
        .rclk               (rclk),
        .core_rst_n         (core_rst_n),
        .ring_rst_n         (ring_rst_n),
        .ring_in_data       (ring_in_data),
        .ring_in_valid      (ring_in_valid),
        .ring_out_data      (ring_out_data),
        .ring_out_valid     (ring_out_valid),
        .raster_data        (raster_data),
        .raster_valid       (raster_valid),
        .raster_ready       (1'b1),
        .raster_line_start  (raster_line_start),
        .raster_frame_start (raster_frame_start),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .scan_in            (20'd0),
        .scan_out           (scan_out)
    );

    // CONTROL.RUN of the top and of each link
    wire       top_run = dut.u_ring.control_run;
    wire [3:0] link_run = {
        dut.u_link3.u_ring.link_run,
        dut.u_link2.u_ring.link_run,
        dut.u_link1.u_ring.link_run,
        dut.u_link0.u_ring.link_run
    };

    // conditions that may run each clock
    reg        frame_in_ring = 1'b0;
    reg        core_access = 1'b0;
    reg  [3:0] link_access = 4'd0;

    wire [3:0] lclk_wanted = ~link_rst_n | (link_run & {4{top_run === 1'b1}}) | link_access;
    // a link reset is seen two cclk edges after its port, and the error map
    // keeps the core clock while it clears or accesses its records
    wire       link_reset_seen = ~(&dut.u_ring.links_out_of_reset);
    wire       cclk_wanted = ~core_rst_n | (top_run === 1'b1) | core_access | (link_reset_seen === 1'b1)
                             | (dut.u_error_map.busy === 1'b1);
    wire       rclk_wanted = ~ring_rst_n | frame_in_ring;

    wire [7:0] cclk_allowance = (top_run === 1'b1) ? CCLK_DRAIN_EDGES : CCLK_STOP_EDGES;

    reg [8*24-1:0] phase = "reset";

    gate_watch #(.NAME("rclk")) u_watch_rclk (
        .root      (rclk),
        .gated     (dut.u_ring.u_rclk_gate.gated_clk),
        .wanted    (rclk_wanted),
        .allowance (RCLK_STOP_EDGES),
        .phase     (phase)
    );

    gate_watch #(.NAME("cclk")) u_watch_cclk (
        .root      (cclk),
        .gated     (dut.u_ring.u_cclk_gate.gated_clk),
        .wanted    (cclk_wanted),
        .allowance (cclk_allowance),
        .phase     (phase)
    );

    gate_watch #(.NAME("lclk0")) u_watch_lclk0 (
        .root      (lclk[0]),
        .gated     (dut.u_link0.u_clocks.u_lclk_gate.gated_clk),
        .wanted    (lclk_wanted[0]),
        .allowance (LCLK_STOP_EDGES),
        .phase     (phase)
    );

    gate_watch #(.NAME("lclk1")) u_watch_lclk1 (
        .root      (lclk[1]),
        .gated     (dut.u_link1.u_clocks.u_lclk_gate.gated_clk),
        .wanted    (lclk_wanted[1]),
        .allowance (LCLK_STOP_EDGES),
        .phase     (phase)
    );

    gate_watch #(.NAME("lclk2")) u_watch_lclk2 (
        .root      (lclk[2]),
        .gated     (dut.u_link2.u_clocks.u_lclk_gate.gated_clk),
        .wanted    (lclk_wanted[2]),
        .allowance (LCLK_STOP_EDGES),
        .phase     (phase)
    );

    gate_watch #(.NAME("lclk3")) u_watch_lclk3 (
        .root      (lclk[3]),
        .gated     (dut.u_link3.u_clocks.u_lclk_gate.gated_clk),
        .wanted    (lclk_wanted[3]),
        .allowance (LCLK_STOP_EDGES),
        .phase     (phase)
    );

    // ring frames, driven and sampled on the falling edge
    reg [7:0] request [0:7];
    reg [7:0] response [0:7];
    integer   response_count = 0;
    integer   errors = 0;

    always @(negedge rclk) begin
        if (ring_out_valid === 1'b1) begin
            if (response_count < 8)
                response[response_count] = ring_out_data;
            response_count = response_count + 1;
        end
    end

    // one access, from its first byte at ring_in to the last byte of its
    // response. clocks names the domains that it may run besides rclk, bit 0
    // the core and bits 4:1 the links.
    task access;
        input        write;
        input [2:0]  node;
        input [15:0] address;
        input [31:0] value;
        input [4:0]  clocks;
        integer      position;
        integer      cycles;
        begin
            request[0] = {write, 4'd0, node};
            request[1] = address[15:8];
            request[2] = address[7:0];
            request[3] = value[7:0];
            request[4] = value[15:8];
            request[5] = value[23:16];
            request[6] = value[31:24];
            request[7] = 8'h00;
            response_count = 0;
            for (position = 0; position < 8; position = position + 1) begin
                @(negedge rclk);
                frame_in_ring = 1'b1;
                core_access = clocks[0];
                link_access = clocks[4:1];
                ring_in_valid = 1'b1;
                ring_in_data = request[position];
            end
            @(negedge rclk);
            ring_in_valid = 1'b0;
            ring_in_data = 8'h00;

            // the response is counted on the same falling edge, so look just after it
            cycles = 0;
            while (response_count < 8 && cycles < RESPONSE_CYCLES) begin
                @(negedge rclk);
                #1;
                cycles = cycles + 1;
            end
            frame_in_ring = 1'b0;
            core_access = 1'b0;
            link_access = 4'd0;
            if (response_count != 8 || response[7] !== 8'h80) begin
                $display("FAIL access to node %0d address %h ended with %0d bytes, status %h",
                         node, address, response_count, response[7]);
                errors = errors + 1;
            end
        end
    endtask

    // per phase, edges while a condition holds + edges after the last one ended
    integer edges [0:11];

    task take_counts;
        begin
            edges[0] = u_watch_rclk.wanted_edges;
            edges[1] = u_watch_rclk.edges;
            edges[2] = u_watch_cclk.wanted_edges;
            edges[3] = u_watch_cclk.edges;
            edges[4] = u_watch_lclk0.wanted_edges;
            edges[5] = u_watch_lclk0.edges;
            edges[6] = u_watch_lclk1.wanted_edges;
            edges[7] = u_watch_lclk1.edges;
            edges[8] = u_watch_lclk2.wanted_edges;
            edges[9] = u_watch_lclk2.edges;
            edges[10] = u_watch_lclk3.wanted_edges;
            edges[11] = u_watch_lclk3.edges;
        end
    endtask

    task next_phase;
        input [8*24-1:0] name;
        begin
            @(negedge rclk);
            $display("%24s %6d+%-4d %6d+%-4d %6d+%-4d %6d+%-4d %6d+%-4d %6d+%0d", phase,
                     u_watch_rclk.wanted_edges - edges[0],
                     u_watch_rclk.edges - u_watch_rclk.wanted_edges - edges[1] + edges[0],
                     u_watch_cclk.wanted_edges - edges[2],
                     u_watch_cclk.edges - u_watch_cclk.wanted_edges - edges[3] + edges[2],
                     u_watch_lclk0.wanted_edges - edges[4],
                     u_watch_lclk0.edges - u_watch_lclk0.wanted_edges - edges[5] + edges[4],
                     u_watch_lclk1.wanted_edges - edges[6],
                     u_watch_lclk1.edges - u_watch_lclk1.wanted_edges - edges[7] + edges[6],
                     u_watch_lclk2.wanted_edges - edges[8],
                     u_watch_lclk2.edges - u_watch_lclk2.wanted_edges - edges[9] + edges[8],
                     u_watch_lclk3.wanted_edges - edges[10],
                     u_watch_lclk3.edges - u_watch_lclk3.wanted_edges - edges[11] + edges[10]);
            take_counts;
            phase = name;
        end
    endtask

    // sequence
    integer index;

    initial begin
        take_counts;
        #(RESET_LENGTH);
        $display("%24s %11s %11s %11s %11s %11s %11s", "phase", "rclk", "cclk", "lclk0", "lclk1", "lclk2", "lclk3");
        phase = "idle after reset";
        #(IDLE_TIME);

        next_phase("top ID read");
        access(1'b0, 3'd0, TOP_ID, 32'd0, 5'b00000);
        #(GAP_TIME);

        next_phase("LOG_STATUS read");
        access(1'b0, 3'd0, LOG_STATUS, 32'd0, 5'b00001);
        #(GAP_TIME);

        next_phase("link 2 STATUS read");
        access(1'b0, 3'd3, LINK_STATUS, 32'd0, 5'b01000);
        #(GAP_TIME);

        // a link runs only while the analysis runs too
        next_phase("links set to run");
        for (index = 0; index < 4; index = index + 1)
            access(1'b1, index + 1, CONTROL, 32'd1, 5'b00000);
        #(GAP_TIME);

        next_phase("analysis running");
        access(1'b1, 3'd0, CONTROL, 32'd1, 5'b00000);
        #(RUN_TIME);

        next_phase("link 1 stopped");
        access(1'b1, 3'd2, CONTROL, 32'd0, 5'b00000);
        u_watch_cclk.check_running;
        u_watch_lclk0.check_running;
        u_watch_lclk2.check_running;
        u_watch_lclk3.check_running;
        #(RUN_TIME);

        next_phase("analysis stopped");
        access(1'b1, 3'd0, CONTROL, 32'd0, 5'b00000);
        #(IDLE_TIME);

        // each reset alone opens its own gate
        for (index = 0; index < 4; index = index + 1) begin
            next_phase({"link", "0" + index[7:0], " reset"});
            link_rst_n[index] = 1'b0;
            #(RESET_LENGTH);
            link_rst_n[index] = 1'b1;
            #(GAP_TIME);
        end

        next_phase("core reset");
        core_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        #(GAP_TIME);

        next_phase("ring reset");
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        ring_rst_n = 1'b1;
        #(GAP_TIME);

        next_phase("end");
        u_watch_rclk.summary;
        u_watch_cclk.summary;
        u_watch_lclk0.summary;
        u_watch_lclk1.summary;
        u_watch_lclk2.summary;
        u_watch_lclk3.summary;

        errors = errors + u_watch_rclk.failures + u_watch_cclk.failures
               + u_watch_lclk0.failures + u_watch_lclk1.failures
               + u_watch_lclk2.failures + u_watch_lclk3.failures;
        if (errors == 0) begin
            $display("clock_gating PASS");
            $finish;
        end else begin
            $display("clock_gating FAIL, %0d errors", errors);
            $fatal(1, "clock_gating failed");
        end
    end

endmodule

// edges of one gated clock against the conditions that may run it. An edge
// is allowed while a condition holds and for the allowance of root edges after
// the last one ends. Any other edge, or an unknown level, fails.
module gate_watch #(
    parameter NAME = "clock"
) (
    input            root,
    input            gated,
    input            wanted,
    input [7:0]      allowance,
    input [8*24-1:0] phase
);

    integer remaining = 0;
    integer edges = 0;
    integer wanted_edges = 0;
    integer failures = 0;
    integer after = 0;
    integer most_after = 0;

    always @(posedge root) begin
        if (wanted === 1'b1) begin
            remaining <= allowance;
            after <= 0;
        end else if (remaining > 0) begin
            remaining <= remaining - 1;
        end
    end

    // remaining is read here before the root edge updates it, and nothing is
    // judged at time 0, before the resets are applied
    always @(gated) begin
        if (gated !== 1'b0 && $realtime > 0.0) begin
            edges = edges + 1;
            if (wanted === 1'b1) begin
                wanted_edges = wanted_edges + 1;
            end else if (remaining > 0) begin
                after = after + 1;
                if (after > most_after)
                    most_after = after;
            end else begin
                failures = failures + 1;
                if (failures <= 5)
                    $display("FAIL %0s gated clock is %b at %0.3f ns in phase %0s, no condition runs it",
                             NAME, gated, $realtime, phase);
            end
        end
    end

    // a condition that has held since the call must show the clock running
    task check_running;
        integer start;
        begin
            start = wanted_edges;
            repeat (50) @(posedge root);
            #1;
            if (wanted !== 1'b1 || wanted_edges == start) begin
                $display("FAIL %0s did not run for 50 cycles in phase %0s, which runs it", NAME, phase);
                failures = failures + 1;
            end
        end
    endtask

    // a clock that never ran shows that its gate was not observed
    task summary;
        begin
            if (wanted_edges == 0) begin
                $display("FAIL %0s never ran, so its gate was not observed", NAME);
                failures = failures + 1;
            end
            $display("%0s at most %0d edges after its conditions ended, %0d failures", NAME, most_after, failures);
        end
    endtask

endmodule
