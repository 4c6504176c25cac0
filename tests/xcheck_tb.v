`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CCLK_PERIOD = 9.524;
    localparam real LCLK_PERIOD = 13.468;
    localparam real RCLK_PERIOD = 40.0;
    localparam real RESET_LENGTH = 160.0;

    // ten rclk cycles cover every synchronizer behind the resets
    localparam real SETTLE = 400.0;
    localparam real WINDOW = 5000.0;
    localparam integer RESPONSE_CYCLES = 100;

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
        for (link = 0; link < 4; link = link + 1) begin : link_clock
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

    // asserted after a #0 so that every flop already waits on the falling edge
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

    // ring host
    reg  [7:0]   ring_in_data = 8'bx;
    reg          ring_in_valid = 1'b0;
    wire [7:0]   ring_out_data;
    wire         ring_out_valid;

    // raster sink
    reg          raster_ready = 1'b1;
    wire [159:0] raster_data;
    wire         raster_valid;
    wire         raster_line_start;
    wire         raster_frame_start;

    wire [19:0]  scan_out;

    badajoz dut (
        .lclk0              (lclk[0]),
        .link0_rst_n        (link_rst_n[0]),
        .link0_data         (40'bx),
        .lclk1              (lclk[1]),
        .link1_rst_n        (link_rst_n[1]),
        .link1_data         (40'bx),
        .lclk2              (lclk[2]),
        .link2_rst_n        (link_rst_n[2]),
        .link2_data         (40'bx),
        .lclk3              (lclk[3]),
        .link3_rst_n        (link_rst_n[3]),
        .link3_data         (40'bx),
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
        .raster_ready       (raster_ready),
        .raster_line_start  (raster_line_start),
        .raster_frame_start (raster_frame_start),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .scan_in            (20'bx),
        .scan_out           (scan_out)
    );

    // control outputs
    // a reduction turns z into x as well
    wire [4:0] control_unknown = {
        ^scan_out === 1'bx,
        ^ring_out_valid === 1'bx,
        ^raster_frame_start === 1'bx,
        ^raster_line_start === 1'bx,
        ^raster_valid === 1'bx
    };

    reg [8*20-1:0] control_name [0:4];

    initial begin
        control_name[0] = "raster_valid";
        control_name[1] = "raster_line_start";
        control_name[2] = "raster_frame_start";
        control_name[3] = "ring_out_valid";
        control_name[4] = "scan_out";
    end

    reg        checking = 1'b0;
    integer    errors = 0;
    integer    index;
    reg [4:0]  reported = 5'd0;
    reg [4:0]  was_unknown = 5'd0;
    integer    unknown_events [0:4];
    realtime   known_since [0:4];

    initial begin
        for (index = 0; index < 5; index = index + 1)
            unknown_events[index] = 0;
    end

    integer    signal;

    always @(control_unknown or checking or scan_out) begin
        for (signal = 0; signal < 5; signal = signal + 1) begin
            if (control_unknown[signal]) begin
                if (checking) begin
                    unknown_events[signal] = unknown_events[signal] + 1;
                    if (!reported[signal]) begin
                        $display("FAIL %0s is unknown at %0.3f ns", control_name[signal], $realtime);
                        reported[signal] = 1'b1;
                        errors = errors + 1;
                    end
                end else begin
                    was_unknown[signal] = 1'b1;
                end
            end else if (was_unknown[signal] && !checking) begin
                was_unknown[signal] = 1'b0;
                known_since[signal] = $realtime;
            end
        end
        if (checking && !control_unknown[4] && scan_out !== 20'd0 && !reported[4]) begin
            $display("FAIL scan_out is %h at %0.3f ns, it must be low", scan_out, $realtime);
            reported[4] = 1'b1;
            errors = errors + 1;
        end
    end

    // data outputs may be unknown, but each unknown stretch is counted
    integer  raster_data_unknown = 0;
    integer  ring_data_unknown = 0;
    realtime raster_data_first = -1.0;
    realtime ring_data_first = -1.0;
    reg      raster_data_was_unknown = 1'b0;
    reg      ring_data_was_unknown = 1'b0;

    always @(raster_data or checking) begin
        if (checking && ^raster_data === 1'bx) begin
            if (!raster_data_was_unknown) begin
                raster_data_unknown = raster_data_unknown + 1;
                if (raster_data_first < 0.0)
                    raster_data_first = $realtime;
            end
            raster_data_was_unknown = 1'b1;
        end else begin
            raster_data_was_unknown = 1'b0;
        end
    end

    always @(ring_out_data or checking) begin
        if (checking && ^ring_out_data === 1'bx) begin
            if (!ring_data_was_unknown) begin
                ring_data_unknown = ring_data_unknown + 1;
                if (ring_data_first < 0.0)
                    ring_data_first = $realtime;
            end
            ring_data_was_unknown = 1'b1;
        end else begin
            ring_data_was_unknown = 1'b0;
        end
    end

    // ring frame, driven and sampled on the falling edge, away from the node's own edge
    reg [7:0] request  [0:7];
    reg [7:0] expected [0:7];
    reg [7:0] response [0:7];
    integer   response_count = 0;

    // read of node 0 ID, which holds LOG_DEPTH (16) in its low byte
    initial begin
        for (index = 0; index < 8; index = index + 1)
            request[index] = 8'h00;
        expected[0] = 8'h00;
        expected[1] = 8'h00;
        expected[2] = 8'h00;
        expected[3] = 8'h10;
        expected[4] = 8'h01;
        expected[5] = 8'h44;
        expected[6] = 8'h53;
        expected[7] = 8'h80;
    end

    always @(negedge rclk) begin
        if (checking && ring_out_valid === 1'b1) begin
            if (response_count < 8)
                response[response_count] = ring_out_data;
            response_count = response_count + 1;
        end
    end

    task send_frame;
        integer position;
        begin
            for (position = 0; position < 8; position = position + 1) begin
                @(negedge rclk);
                ring_in_valid = 1'b1;
                ring_in_data = request[position];
            end
            @(negedge rclk);
            ring_in_valid = 1'b0;
            ring_in_data = 8'bx;
        end
    endtask

    // register write through the ring, waiting for its response
    task write_register;
        input [2:0]  node;
        input [15:0] address;
        input [31:0] value;
        integer      wait_cycles;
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
            send_frame;
            wait_cycles = 0;
            while (response_count < 8 && wait_cycles < RESPONSE_CYCLES) begin
                @(negedge rclk);
                wait_cycles = wait_cycles + 1;
            end
            repeat (4) @(negedge rclk);
            if (response_count != 8 || response[7] !== 8'h80) begin
                $display("FAIL write of node %0d address %h ended with %0d bytes, status %h", node, address, response_count, response[7]);
                errors = errors + 1;
            end
        end
    endtask

    task check_response;
        integer position;
        begin
            if (response_count != 8) begin
                $display("FAIL ring response has %0d bytes, 8 expected", response_count);
                errors = errors + 1;
            end else begin
                for (position = 0; position < 8; position = position + 1) begin
                    if (response[position] !== expected[position]) begin
                        $display("FAIL ring response byte %0d is %h, %h expected", position, response[position], expected[position]);
                        errors = errors + 1;
                    end
                end
            end
        end
    endtask

    // sequence
    realtime window_start;
    integer  cycle;

    initial begin
        #(RESET_LENGTH + SETTLE);
        checking = 1'b1;
        window_start = $realtime;
        $display("resets released at %0.3f ns, window %0.3f to %0.3f ns", RESET_LENGTH, window_start, window_start + WINDOW);

        repeat (10) @(negedge rclk);
        send_frame;
        cycle = 0;
        while (response_count < 8 && cycle < RESPONSE_CYCLES) begin
            @(negedge rclk);
            cycle = cycle + 1;
        end
        repeat (4) @(negedge rclk);
        check_response;
        if (response_count == 8)
            $display("ring response %h %h %h %h %h %h %h %h after %0d rclk cycles",
                     response[0], response[1], response[2], response[3],
                     response[4], response[5], response[6], response[7], cycle);

        // start the analysis and every link, so that the core and link clocks run
        write_register(3'd0, 16'h0001, 32'h0000_0007);
        write_register(3'd1, 16'h0001, 32'h0000_0001);
        write_register(3'd2, 16'h0001, 32'h0000_0001);
        write_register(3'd3, 16'h0001, 32'h0000_0001);
        write_register(3'd4, 16'h0001, 32'h0000_0001);

        if ($realtime < window_start + WINDOW)
            #(window_start + WINDOW - $realtime);
        checking = 1'b0;

        for (index = 0; index < 5; index = index + 1) begin
            if (was_unknown[index])
                $display("%0s unknown when the window opened, unknown %0d times in the window",
                         control_name[index], unknown_events[index]);
            else
                $display("%0s known from %0.3f ns, unknown %0d times in the window",
                         control_name[index], known_since[index], unknown_events[index]);
        end
        if (raster_data_unknown == 0)
            $display("raster_data known throughout the window");
        else
            $display("raster_data unknown %0d times in the window, first at %0.3f ns", raster_data_unknown, raster_data_first);
        if (ring_data_unknown == 0)
            $display("ring_out_data known throughout the window");
        else
            $display("ring_out_data unknown %0d times in the window, first at %0.3f ns", ring_data_unknown, ring_data_first);

        if (errors == 0) begin
            $display("xcheck PASS");
            $finish;
        end else begin
            $display("xcheck FAIL, %0d checks failed", errors);
            $fatal(1, "xcheck failed");
        end
    end

endmodule
