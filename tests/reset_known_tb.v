`timescale 1ns / 1ps

module reset_known_tb;

    localparam real CCLK_PERIOD = 9.524;
    localparam real LCLK_PERIOD = 13.468;
    localparam real RCLK_PERIOD = 40.0;

    // the minimum reset length, and the time after a release by which every
    // domain has left reset (two cycles of rclk, the slowest clock, and margin)
    localparam real RESET_LENGTH = 160.0;
    localparam real AFTER_RELEASE = 200.0;
    localparam real GAP_TIME = 1000.0;
    localparam integer RESPONSE_CYCLES = 100;
    localparam integer REPORTED = 40;

    localparam [15:0] CONTROL = 16'h0001;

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

    // root clock edges, so that a sample taken at an assertion can show that no edge came first
    integer root_edges = 0;

    always @(posedge cclk) root_edges = root_edges + 1;
    always @(posedge rclk) root_edges = root_edges + 1;
    always @(posedge lclk[0]) root_edges = root_edges + 1;
    always @(posedge lclk[1]) root_edges = root_edges + 1;
    always @(posedge lclk[2]) root_edges = root_edges + 1;
    always @(posedge lclk[3]) root_edges = root_edges + 1;

    reg       core_rst_n = 1'b1;
    reg       ring_rst_n = 1'b1;
    reg [3:0] link_rst_n = 4'hf;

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

    // unknown registers
    reg [8*48-1:0] sample = "";
    integer        checked = 0;
    integer        unknowns = 0;
    integer        errors = 0;

    task unknown;
        input [8*96-1:0] register;
        begin
            unknowns = unknowns + 1;
            if (unknowns <= REPORTED)
                $display("FAIL %0s is unknown %0s", register, sample);
        end
    endtask

    `include "registers.vh"

    task begin_sample;
        input [8*48-1:0] name;
        begin
            sample = name;
            checked = 0;
            unknowns = 0;
        end
    endtask

    task end_sample;
        begin
            $display("%0s: %0d registers checked, %0d unknown", sample, checked, unknowns);
            errors = errors + unknowns;
            if (checked == 0) begin
                $display("FAIL no register was checked %0s", sample);
                errors = errors + 1;
            end
        end
    endtask

    // each reset alone, with its own registers poisoned just before it is asserted
    integer edges_before;

    task poison;
        input [2:0] reset;
        begin
            case (reset)
                3'd0: poison_link0;
                3'd1: poison_link1;
                3'd2: poison_link2;
                3'd3: poison_link3;
                3'd4: poison_core;
                default: poison_ring;
            endcase
        end
    endtask

    task check_cleared;
        input [2:0] reset;
        begin
            case (reset)
                3'd0: check_link0;
                3'd1: check_link1;
                3'd2: check_link2;
                3'd3: check_link3;
                3'd4: check_core;
                default: check_ring;
            endcase
        end
    endtask

    task check_end;
        input [2:0] reset;
        begin
            case (reset)
                3'd0: check_link0_end;
                3'd1: check_link1_end;
                3'd2: check_link2_end;
                3'd3: check_link3_end;
                3'd4: check_core_end;
                default: check_ring_end;
            endcase
        end
    endtask

    task drive_reset;
        input [2:0] reset;
        input       level;
        begin
            case (reset)
                3'd0, 3'd1, 3'd2, 3'd3: link_rst_n[reset] = level;
                3'd4: core_rst_n = level;
                default: ring_rst_n = level;
            endcase
        end
    endtask

    // a sample taken at an assertion judges the asynchronous clear only when
    // no root clock edge came between the two
    task check_window;
        begin
            if (root_edges != edges_before) begin
                $display("FAIL a root clock edge fell between the assertion and its sample %0s", sample);
                errors = errors + 1;
            end
        end
    endtask

    task reset_alone;
        input [2:0]      reset;
        input [8*24-1:0] label;
        begin
            #(GAP_TIME);
            @(negedge rclk);
            #7.3;
            edges_before = root_edges;
            poison(reset);
            drive_reset(reset, 1'b0);
            #0.001;
            begin_sample({label, " at its assertion"});
            check_cleared(reset);
            check_window;
            end_sample;

            #(RESET_LENGTH - 0.002);
            begin_sample({label, " at its end"});
            check_end(reset);
            end_sample;
            #0.001;
            drive_reset(reset, 1'b1);

            #(AFTER_RELEASE);
            begin_sample({label, " after its release"});
            check_after;
            end_sample;
        end
    endtask

    task all_resets;
        input [8*24-1:0] label;
        begin
            edges_before = root_edges;
            poison_link0;
            poison_link1;
            poison_link2;
            poison_link3;
            poison_core;
            poison_ring;
            core_rst_n = 1'b0;
            ring_rst_n = 1'b0;
            link_rst_n = 4'd0;
            #0.001;
            begin_sample({label, " at their assertion"});
            check_link0;
            check_link1;
            check_link2;
            check_link3;
            check_core;
            check_ring;
            check_window;
            end_sample;

            #(RESET_LENGTH - 0.002);
            begin_sample({label, " at their end"});
            check_all;
            end_sample;
            #0.001;
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            link_rst_n = 4'hf;

            #(AFTER_RELEASE);
            begin_sample({label, " after their release"});
            check_after;
            end_sample;
        end
    endtask

    // ring writes, driven and sampled on the falling edge
    reg [7:0] request [0:7];
    reg [7:0] response [0:7];
    integer   response_count = 0;

    always @(negedge rclk) begin
        if (ring_out_valid === 1'b1) begin
            if (response_count < 8)
                response[response_count] = ring_out_data;
            response_count = response_count + 1;
        end
    end

    task write_register;
        input [2:0]  node;
        input [15:0] address;
        input [31:0] value;
        integer      position;
        integer      cycles;
        begin
            request[0] = {1'b1, 4'd0, node};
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
            @(negedge rclk);
            ring_in_valid = 1'b0;
            ring_in_data = 8'h00;
            cycles = 0;
            while (response_count < 8 && cycles < RESPONSE_CYCLES) begin
                @(negedge rclk);
                #1;
                cycles = cycles + 1;
            end
            if (response_count != 8 || response[7] !== 8'h80) begin
                $display("FAIL write of node %0d address %h ended with %0d bytes, status %h",
                         node, address, response_count, response[7]);
                errors = errors + 1;
            end
        end
    endtask

    // sequence
    integer index;

    initial begin
        // every register starts unknown, and the resets are asserted after a #0
        // so that every flop already waits on the falling edge
        #0;
        all_resets("power-up resets");

        for (index = 0; index < 6; index = index + 1)
            reset_alone(index, index < 4 ? {"link", "0" + index[7:0], " reset idle"} :
                               index == 4 ? "core reset idle" : "ring reset idle");

        // the same with every clock running
        #(GAP_TIME);
        for (index = 0; index < 4; index = index + 1)
            write_register(index + 1, CONTROL, 32'd1);
        write_register(3'd0, CONTROL, 32'd1);
        if (dut.u_ring.control_run !== 1'b1) begin
            $display("FAIL the analysis did not start");
            errors = errors + 1;
        end

        for (index = 0; index < 6; index = index + 1)
            reset_alone(index, index < 4 ? {"link", "0" + index[7:0], " reset running"} :
                               index == 4 ? "core reset running" : "ring reset running");

        #(GAP_TIME);
        write_register(3'd0, CONTROL, 32'd1);
        #(GAP_TIME);
        all_resets("all resets running");

        if (errors == 0) begin
            $display("reset_known_tb PASS");
            $finish;
        end else begin
            $display("reset_known_tb FAIL, %0d errors", errors);
            $fatal(1, "reset_known_tb failed");
        end
    end

endmodule
