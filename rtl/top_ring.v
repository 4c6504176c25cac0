module top_ring #(
    parameter LOG_DEPTH = 16
) (
    input         rclk,
    input         cclk,
    input         ring_rst_n,
    input         core_rst_n,
    input  [3:0]  link_rst_n,
    input         test_mode,
    output        rclk_gated,
    output        cclk_gated,
    output        ring_rst_sync_n,
    output        core_rst_sync_n,
    input  [7:0]  ring_in_data,
    input         ring_in_valid,
    output [7:0]  ring_out_data,
    output        ring_out_valid,
    output [7:0]  links_in_data,
    output        links_in_valid,
    input  [7:0]  links_out_data,
    input         links_out_valid,
    input  [3:0]  links_busy,
    output        analysis_run,
    output        cfg_run,
    output        run_start,
    output [1:0]  cfg_pattern,
    output [9:0]  cfg_flat_y,
    output [9:0]  cfg_flat_c,
    input         core_busy,
    input  [3:0]  ev_flush,
    input         ev_high_water,
    input         ev_abort,
    input         ev_abandon,
    input         ev_pair_out,
    input         ev_parity,
    input         cmp_valid,
    input  [15:0] cmp_mask,
    input         rel_acquired,
    input  [10:0] rel_expected,
    input  [3:0]  rel_rate,
    input  [11:0] skew_last,
    input  [11:0] skew_max,
    output        log_arm,
    output [5:0]  log_rd_index,
    input  [63:0] log_rd_entry,
    input  [7:0]  log_count,
    input         log_full,
    input         log_armed,
    output        em_rd_req,
    output [11:0] em_rd_addr,
    input         em_rd_ack,
    input  [31:0] em_rd_data
);

    localparam [7:0]  STATUS_DONE = 8'h80;
    localparam [7:0]  STATUS_NO_ANSWER = 8'h81;
    localparam [7:0]  STATUS_REFUSED = 8'h82;
    localparam [7:0]  STATUS_LATE = 8'h83;
    localparam [31:0] ID_VALUE = {24'h534401, LOG_DEPTH[7:0]};
    localparam [5:0]  LOG_ENTRIES = LOG_DEPTH[5:0];
    localparam [11:0] RECORD_WORDS = 12'd2160;
    localparam [2:0]  HOLD_CYCLES = 3'd4;
    localparam [5:0]  TIMEOUT_LAST = 6'd63;

    localparam [1:0]  KIND_ARM = 2'd0;
    localparam [1:0]  KIND_STATUS = 2'd1;
    localparam [1:0]  KIND_LOG = 2'd2;
    localparam [1:0]  KIND_RECORD = 2'd3;

    localparam [1:0]  ACCESS_IDLE = 2'd0;
    localparam [1:0]  ACCESS_DECIDE = 2'd1;
    localparam [1:0]  ACCESS_WAIT = 2'd2;
    localparam [1:0]  ACCESS_SEND = 2'd3;

    localparam [1:0]  CORE_IDLE = 2'd0;
    localparam [1:0]  CORE_LOG = 2'd1;
    localparam [1:0]  CORE_LOG_READ = 2'd2;
    localparam [1:0]  CORE_RECORD = 2'd3;

    // reset synchronizers
    wire ring_reset_n;
    wire core_reset_n;
    wire ring_end_reset_n;
    wire core_end_reset_n;

    reset_sync u_ring_reset (
        .clk       (rclk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    reset_sync u_core_reset (
        .clk       (cclk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    // each end of the core crossing takes the other domain's reset on its own clock edge
    reset_cross u_ring_end_reset (
        .clk       (rclk),
        .rst_n     (ring_rst_n),
        .far_rst_n (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_end_reset_n)
    );

    reset_cross u_core_end_reset (
        .clk       (cclk),
        .rst_n     (core_rst_n),
        .far_rst_n (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_end_reset_n)
    );

    assign ring_rst_sync_n = ring_reset_n;
    assign core_rst_sync_n = core_reset_n;

    // root gates, also open while their own domain is in reset
    wire rclk_enable;
    wire cclk_enable;

    clock_gate u_rclk_gate (
        .clk       (rclk),
        .enable    (rclk_enable | ~ring_reset_n),
        .test_mode (test_mode),
        .gated_clk (rclk_gated)
    );

    // A link reset reaches the partitions' read sides on cclk edges, so the
    // core gate also opens while one is seen.
    wire [3:0] links_out_of_reset;

    sync_2ff #(
        .WIDTH (4)
    ) u_link_reset_sync (
        .clk   (cclk),
        .rst_n (core_reset_n),
        .d     (link_rst_n),
        .q     (links_out_of_reset)
    );

    clock_gate u_cclk_gate (
        .clk       (cclk),
        .enable    (cclk_enable | ~core_reset_n | ~(&links_out_of_reset)),
        .test_mode (test_mode),
        .gated_clk (cclk_gated)
    );

    // ring input stage, ungated
    // the data flops have no reset. Bytes of the two cycles after ring reset still reach the
    // node, marked as not ready, and a frame that starts there is discarded whole.
    reg  [7:0] in_data_first;
    reg        in_valid_first;
    reg        in_ready_first;
    reg  [7:0] in_data;
    reg        in_valid;
    reg        in_ready;

    always @(posedge rclk) begin
        in_data_first <= ring_in_data;
        in_valid_first <= ring_in_valid;
        in_data <= in_data_first;
        in_valid <= in_valid_first;
    end

    always @(posedge rclk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            in_ready_first <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            in_ready_first <= 1'b1;
            in_ready <= in_ready_first;
        end
    end

    // incoming frames and the single-frame rule
    reg  [2:0]  in_index;
    reg         in_drop;
    reg         in_local;
    reg         frame_busy;
    reg  [2:0]  hold;
    reg  [2:0]  out_index;
    reg  [7:0]  node_byte;
    reg  [15:0] address;
    reg  [31:0] write_data;
    reg  [31:0] dropped;

    // a new frame is refused up to the cycle in which the last response byte is taken from
    // ring_out, which the input stage sees two cycles late
    wire ring_taken = frame_busy | (hold >= HOLD_CYCLES - 3'd1);
    wire in_start = in_valid & (in_index == 3'd0);
    wire start_drop = ~in_ready | ring_taken;
    wire start_local = (in_data[2:0] == 3'd0);
    wire accept = in_start & ~start_drop;
    wire carry = in_valid & (in_index != 3'd0) & ~in_drop;
    wire forward = (accept & ~start_local) | (carry & ~in_local);
    wire collect = carry & in_local;
    wire frame_out = links_out_valid & frame_busy & (out_index == 3'd7);

    always @(posedge rclk_gated or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            in_index <= 3'd0;
            in_drop <= 1'b0;
            in_local <= 1'b0;
            node_byte <= 8'd0;
        end else if (in_valid) begin
            in_index <= in_index + 3'd1;
            if (in_start) begin
                in_drop <= start_drop;
                in_local <= start_local;
            end
            if (accept) begin
                node_byte <= in_data;
            end
        end
    end

    always @(posedge rclk_gated or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            address <= 16'd0;
            write_data <= 32'd0;
        end else if (collect & (in_index != 3'd7)) begin
            case (in_index)
                3'd1: address[15:8] <= in_data;
                3'd2: address[7:0] <= in_data;
                3'd3: write_data[7:0] <= in_data;
                3'd4: write_data[15:8] <= in_data;
                3'd5: write_data[23:16] <= in_data;
                default: write_data[31:24] <= in_data;
            endcase
        end
    end

    always @(posedge rclk_gated or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            frame_busy <= 1'b0;
            hold <= 3'd0;
            out_index <= 3'd0;
        end else begin
            if (accept) begin
                frame_busy <= 1'b1;
            end else if (frame_out) begin
                frame_busy <= 1'b0;
            end
            if (frame_out) begin
                hold <= HOLD_CYCLES;
            end else if (hold != 3'd0) begin
                hold <= hold - 3'd1;
            end
            if (frame_out) begin
                out_index <= 3'd0;
            end else if (links_out_valid & frame_busy) begin
                out_index <= out_index + 3'd1;
            end
        end
    end

    always @(posedge rclk_gated or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            dropped <= 32'd0;
        end else if (in_start & ring_taken & in_ready) begin
            dropped <= dropped + 32'd1;
        end
    end

    // node 0 address decode
    wire is_write = node_byte[7];
    wire hit_id = (address == 16'h0000);
    wire hit_control = (address == 16'h0001);
    wire hit_flat = (address == 16'h0002);
    wire hit_arm = (address == 16'h0003);
    wire hit_status = ((address >= 16'h0004) & (address <= 16'h0006)) | ((address >= 16'h0008) & (address <= 16'h0011));
    wire hit_dropped = (address == 16'h0012);
    wire hit_log = (address[15:7] == 9'h002) & (address[6:1] < LOG_ENTRIES);
    wire hit_record = (address[15:12] == 4'h1) & (address[11:0] < RECORD_WORDS);
    wire local_read = ~is_write & (hit_id | hit_control | hit_flat | hit_dropped);
    wire local_write = is_write & (hit_control | hit_flat);
    wire core_access = (is_write & hit_arm) | (~is_write & (hit_status | hit_log | hit_record));

    reg  [1:0] core_kind;

    always @* begin
        if (hit_arm) begin
            core_kind = KIND_ARM;
        end else if (hit_status) begin
            core_kind = KIND_STATUS;
        end else if (hit_log) begin
            core_kind = KIND_LOG;
        end else begin
            core_kind = KIND_RECORD;
        end
    end

    // configuration
    reg         control_run;
    reg  [1:0]  control_pattern;
    reg  [9:0]  flat_y;
    reg  [9:0]  flat_c;
    reg  [31:0] local_value;

    always @* begin
        if (hit_id) begin
            local_value = ID_VALUE;
        end else if (hit_control) begin
            local_value = {29'd0, control_pattern, control_run};
        end else if (hit_flat) begin
            local_value = {6'd0, flat_c, 6'd0, flat_y};
        end else begin
            local_value = dropped;
        end
    end

    // rclk end of the core crossing
    reg         request_toggle;
    reg  [1:0]  request_kind;
    reg  [11:0] request_address;
    reg         ack_toggle;
    reg  [31:0] core_result;
    wire        ack_seen;
    wire        crossing_busy = request_toggle ^ ack_seen;

    sync_2ff u_ack_sync (
        .clk   (rclk_gated),
        .rst_n (ring_end_reset_n),
        .d     (ack_toggle),
        .q     (ack_seen)
    );

    // node access
    reg  [1:0]  access_state;
    reg  [5:0]  timer;
    reg  [2:0]  send_index;
    reg  [31:0] reply_data;
    reg  [7:0]  reply_status;

    wire core_down = ~ring_end_reset_n;
    wire deciding = (access_state == ACCESS_DECIDE);
    wire issue = deciding & core_access & ~core_down & ~crossing_busy;

    always @(posedge rclk_gated or negedge ring_end_reset_n) begin
        if (!ring_end_reset_n)
            request_toggle <= 1'b0;
        else if (issue)
            request_toggle <= ~request_toggle;
    end

    // kind and address are read in cclk only while a request is pending, so
    // they have no reset, which would reach the cclk end between its edges
    always @(posedge rclk_gated) begin
        if (issue) begin
            request_kind <= core_kind;
            request_address <= address[11:0];
        end
    end

    always @(posedge rclk_gated or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            access_state <= ACCESS_IDLE;
            timer <= 6'd0;
            send_index <= 3'd0;
            reply_data <= 32'd0;
            reply_status <= 8'd0;
            control_run <= 1'b0;
            control_pattern <= 2'd0;
            flat_y <= 10'd0;
            flat_c <= 10'd0;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (collect & (in_index == 3'd7)) begin
                        access_state <= ACCESS_DECIDE;
                    end
                end
                ACCESS_DECIDE: begin
                    reply_data <= write_data;
                    timer <= 6'd0;
                    send_index <= 3'd0;
                    if (local_read) begin
                        reply_data <= local_value;
                        reply_status <= STATUS_DONE;
                        access_state <= ACCESS_SEND;
                    end else if (local_write) begin
                        if (hit_control) begin
                            control_run <= write_data[0];
                            control_pattern <= write_data[2:1];
                        end else begin
                            flat_y <= write_data[9:0];
                            flat_c <= write_data[25:16];
                        end
                        reply_status <= STATUS_DONE;
                        access_state <= ACCESS_SEND;
                    end else if (~core_access) begin
                        reply_status <= STATUS_REFUSED;
                        access_state <= ACCESS_SEND;
                    end else if (core_down) begin
                        reply_status <= STATUS_NO_ANSWER;
                        access_state <= ACCESS_SEND;
                    end else if (crossing_busy) begin
                        reply_status <= STATUS_LATE;
                        access_state <= ACCESS_SEND;
                    end else begin
                        access_state <= ACCESS_WAIT;
                    end
                end
                ACCESS_WAIT: begin
                    timer <= timer + 6'd1;
                    if (core_down) begin
                        reply_status <= STATUS_NO_ANSWER;
                        access_state <= ACCESS_SEND;
                    end else if (~crossing_busy) begin
                        if (~is_write) begin
                            reply_data <= core_result;
                        end
                        reply_status <= STATUS_DONE;
                        access_state <= ACCESS_SEND;
                    end else if (timer == TIMEOUT_LAST) begin
                        reply_status <= STATUS_NO_ANSWER;
                        access_state <= ACCESS_SEND;
                    end
                end
                default: begin
                    send_index <= send_index + 3'd1;
                    if (send_index == 3'd7) begin
                        access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    reg [7:0] send_byte;

    always @* begin
        case (send_index)
            3'd0: send_byte = node_byte;
            3'd1: send_byte = address[15:8];
            3'd2: send_byte = address[7:0];
            3'd3: send_byte = reply_data[7:0];
            3'd4: send_byte = reply_data[15:8];
            3'd5: send_byte = reply_data[23:16];
            3'd6: send_byte = reply_data[31:24];
            default: send_byte = reply_status;
        endcase
    end

    // ring outputs
    // byte 0 is restored on the way out because every link node counts it down
    reg  [7:0] links_data;
    reg        links_valid;
    reg  [7:0] out_data;
    reg        out_valid;
    wire       sending = (access_state == ACCESS_SEND);

    always @(posedge rclk_gated or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            links_data <= 8'd0;
            links_valid <= 1'b0;
            out_data <= 8'd0;
            out_valid <= 1'b0;
        end else begin
            links_valid <= forward | sending;
            if (sending) begin
                links_data <= send_byte;
            end else if (in_index == 3'd7) begin
                links_data <= 8'h00;
            end else begin
                links_data <= in_data;
            end
            out_valid <= links_out_valid;
            if (frame_busy & (out_index == 3'd0)) begin
                out_data <= node_byte;
            end else begin
                out_data <= links_out_data;
            end
        end
    end

    assign links_in_data = links_data;
    assign links_in_valid = links_valid;
    assign ring_out_data = out_data;
    assign ring_out_valid = out_valid;
    assign analysis_run = control_run;

    assign rclk_enable = in_valid_first | in_valid | frame_busy | (hold != 3'd0) | crossing_busy | (|links_busy);

    // run and request synchronizers, ungated
    wire run_seen;
    wire request_seen;
    reg  run_before;

    sync_2ff u_run_sync (
        .clk   (cclk),
        .rst_n (core_reset_n),
        .d     (control_run),
        .q     (run_seen)
    );

    sync_2ff u_request_sync (
        .clk   (cclk),
        .rst_n (core_end_reset_n),
        .d     (request_toggle),
        .q     (request_seen)
    );

    always @(posedge cclk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            run_before <= 1'b0;
        end else begin
            run_before <= run_seen;
        end
    end

    wire core_pending = request_seen ^ ack_toggle;

    assign cfg_run = run_seen;
    assign run_start = run_seen & ~run_before;
    assign cclk_enable = run_seen | core_busy | core_pending;

    // configuration taken at the start of a run
    reg  [1:0] core_pattern;
    reg  [9:0] core_flat_y;
    reg  [9:0] core_flat_c;

    always @(posedge cclk_gated or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_pattern <= 2'd0;
            core_flat_y <= 10'd0;
            core_flat_c <= 10'd0;
        end else if (run_start) begin
            core_pattern <= control_pattern;
            core_flat_y <= flat_y;
            core_flat_c <= flat_c;
        end
    end

    assign cfg_pattern = core_pattern;
    assign cfg_flat_y = core_flat_y;
    assign cfg_flat_c = core_flat_c;

    // counters and status words
    wire [31:0] status_value;

    top_ring_counters u_counters (
        .clk           (cclk_gated),
        .rst_n         (core_reset_n),
        .clear         (run_start),
        .ev_flush      (ev_flush),
        .ev_high_water (ev_high_water),
        .ev_abort      (ev_abort),
        .ev_abandon    (ev_abandon),
        .ev_pair_out   (ev_pair_out),
        .ev_parity     (ev_parity),
        .cmp_valid     (cmp_valid),
        .cmp_mask      (cmp_mask),
        .rel_acquired  (rel_acquired),
        .rel_expected  (rel_expected),
        .rel_rate      (rel_rate),
        .skew_last     (skew_last),
        .skew_max      (skew_max),
        .log_count     (log_count),
        .log_full      (log_full),
        .log_armed     (log_armed),
        .select        (request_address[4:0]),
        .value         (status_value)
    );

    // cclk end of the core crossing
    reg  [1:0]  core_state;
    reg         arm_pulse;
    reg  [5:0]  log_index;
    reg         log_half;
    reg         record_request;
    reg  [11:0] record_address;

    always @(posedge cclk_gated or negedge core_end_reset_n) begin
        if (!core_end_reset_n) begin
            core_state <= CORE_IDLE;
            ack_toggle <= 1'b0;
            arm_pulse <= 1'b0;
            log_index <= 6'd0;
            log_half <= 1'b0;
            record_request <= 1'b0;
            record_address <= 12'd0;
        end else begin
            arm_pulse <= 1'b0;
            record_request <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (core_pending) begin
                        case (request_kind)
                            // the acknowledge closes the core gate, so it waits
                            // until the log has taken the arm two cycles later
                            KIND_ARM: begin
                                arm_pulse <= 1'b1;
                                core_state <= CORE_LOG;
                            end
                            KIND_STATUS: begin
                                ack_toggle <= ~ack_toggle;
                            end
                            KIND_LOG: begin
                                log_index <= request_address[6:1];
                                log_half <= request_address[0];
                                core_state <= CORE_LOG;
                            end
                            default: begin
                                record_request <= 1'b1;
                                record_address <= request_address;
                                core_state <= CORE_RECORD;
                            end
                        endcase
                    end
                end
                CORE_LOG: begin
                    core_state <= CORE_LOG_READ;
                end
                CORE_LOG_READ: begin
                    ack_toggle <= ~ack_toggle;
                    core_state <= CORE_IDLE;
                end
                default: begin
                    if (em_rd_ack) begin
                        ack_toggle <= ~ack_toggle;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // the result is read in rclk only after the acknowledge, so it has no
    // reset, which would reach the rclk end between its edges
    always @(posedge cclk_gated) begin
        case (core_state)
            CORE_IDLE: begin
                if (core_pending & (request_kind == KIND_STATUS))
                    core_result <= status_value;
            end
            CORE_LOG_READ: begin
                core_result <= log_half ? log_rd_entry[63:32] : log_rd_entry[31:0];
            end
            CORE_RECORD: begin
                if (em_rd_ack)
                    core_result <= em_rd_data;
            end
            default: begin
            end
        endcase
    end

    assign log_arm = arm_pulse;
    assign log_rd_index = log_index;
    assign em_rd_req = record_request;
    assign em_rd_addr = record_address;

endmodule
