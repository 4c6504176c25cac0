`timescale 1ns / 1ps

module ring_latency_tb;

    localparam real CCLK_PERIOD = 9.524;
    localparam real LCLK_PERIOD = 13.468;
    localparam real RCLK_PERIOD = 40.0;
    localparam real RESET_LENGTH = 160.0;
    localparam integer REPEATS = 16;
    localparam integer RESPONSE_CYCLES = 200;

    localparam [15:0] ID = 16'h0000;
    localparam [15:0] CONTROL = 16'h0001;
    localparam [15:0] PAIRS_OUT = 16'h0008;
    localparam [15:0] RECORD_0 = 16'h1000;
    localparam [15:0] LINES = 16'h0003;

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

    // resets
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

    // rclk edges, counted on the ungated clock
    integer edge_count = 0;

    always @(posedge rclk) begin
        edge_count <= edge_count + 1;
    end

    // response bytes, sampled on the falling edge after the edge that launched them
    reg [7:0] response [0:7];
    integer   response_count = 0;
    integer   first_edge = 0;
    integer   last_edge = 0;

    always @(negedge rclk) begin
        if (ring_out_valid === 1'b1) begin
            if (response_count == 0)
                first_edge = edge_count;
            if (response_count < 8)
                response[response_count] = ring_out_data;
            response_count = response_count + 1;
            last_edge = edge_count;
        end
    end

    integer failures = 0;
    integer taken_edge;
    integer first_latency;
    integer last_latency;

    // one access with its bytes back to back. The latencies count rclk edges
    // from the edge that takes the last request byte at ring_in to the edges
    // that launch the first and the last response byte at ring_out.
    task access;
        input        write;
        input [2:0]  node;
        input [15:0] address;
        input [31:0] value;
        reg   [7:0]  request [0:7];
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
                ring_in_valid = 1'b1;
                ring_in_data = request[position];
            end
            taken_edge = edge_count + 1;
            @(negedge rclk);
            ring_in_valid = 1'b0;
            ring_in_data = 8'h00;

            cycles = 0;
            while (response_count < 8 && cycles < RESPONSE_CYCLES) begin
                @(negedge rclk);
                #1;
                cycles = cycles + 1;
            end
            first_latency = first_edge - taken_edge;
            last_latency = last_edge - taken_edge;
            if (response_count != 8 || response[7] !== 8'h80) begin
                $display("ring_latency FAIL node %0d address %h ended with %0d bytes, status %h",
                         node, address, response_count, response[7]);
                failures = failures + 1;
            end
        end
    endtask

    // repeated reads of one register, each after a gap that moves its phase
    // against cclk and lclk
    task measure;
        input [8*16-1:0] name;
        input [8*8-1:0]  state;
        input [2:0]      node;
        input [15:0]     address;
        input [31:0]     expected;
        input            check_value;
        integer          repeat_index;
        integer          first_min;
        integer          first_max;
        integer          last_min;
        integer          last_max;
        reg   [31:0]     value;
        begin
            first_min = 1000;
            first_max = 0;
            last_min = 1000;
            last_max = 0;
            for (repeat_index = 0; repeat_index < REPEATS; repeat_index = repeat_index + 1) begin
                #(4.0 * RCLK_PERIOD + 3.3 * repeat_index);
                access(1'b0, node, address, 32'd0);
                value = {response[6], response[5], response[4], response[3]};
                if (check_value && value !== expected) begin
                    $display("ring_latency FAIL %0s read %h, expected %h", name, value, expected);
                    failures = failures + 1;
                end
                if (first_latency < first_min) first_min = first_latency;
                if (first_latency > first_max) first_max = first_latency;
                if (last_latency < last_min) last_min = last_latency;
                if (last_latency > last_max) last_max = last_latency;
            end
            $display("ring_latency %0s %0s reads %0d first %0d %0d last %0d %0d",
                     name, state, REPEATS, first_min, first_max, last_min, last_max);
        end
    endtask

    task run_all;
        input [8*8-1:0] state;
        begin
            measure("top_ID", state, 3'd0, ID, 32'h5344_0110, 1'b1);
            measure("top_PAIRS_OUT", state, 3'd0, PAIRS_OUT, 32'd0, 1'b0);
            measure("top_record_0", state, 3'd0, RECORD_0, 32'd0, 1'b0);
            measure("link0_ID", state, 3'd1, ID, 32'h5344_4C00, 1'b1);
            measure("link0_LINES", state, 3'd1, LINES, 32'd0, 1'b0);
            measure("link3_ID", state, 3'd4, ID, 32'h5344_4C00, 1'b1);
            measure("link3_LINES", state, 3'd4, LINES, 32'd0, 1'b0);
        end
    endtask

    integer index;

    initial begin
        #(RESET_LENGTH + 10.0 * RCLK_PERIOD);
        run_all("idle");

        // links and analysis set to run, so that every gate is already open
        for (index = 0; index < 4; index = index + 1)
            access(1'b1, index + 1, CONTROL, 32'd1);
        access(1'b1, 3'd0, CONTROL, 32'd1);
        run_all("running");

        if (failures == 0) begin
            $display("ring_latency done");
            $finish;
        end else begin
            $fatal(1, "ring_latency failed, %0d errors", failures);
        end
    end

endmodule
