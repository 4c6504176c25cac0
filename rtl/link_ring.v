module link_ring (
    // ring node, rclk
    input             rclk,
    input             ring_rst_n,
    input             cross_rst_r_n,
    input      [7:0]  ring_in_data,
    input             ring_in_valid,
    output reg [7:0]  ring_out_data,
    output reg        ring_out_valid,
    output reg        ring_busy,
    output reg        link_run,

    // registers, lclk
    input             lclk_free,
    input             lclk,
    input             link_rst_l_n,
    input             cross_rst_l_n,
    output            ring_pending,
    input             run,
    input             restart,
    input             locked,
    input             line_event,
    input             crc_c_event,
    input             crc_y_event,
    input      [6:0]  checksum_events,
    input             lock_lost,
    input             truncate_event
);

    localparam PASS   = 3'd0;
    localparam TAKE   = 3'd1;
    localparam DECODE = 3'd2;
    localparam WAIT   = 3'd3;
    localparam SEND   = 3'd4;

    // counters
    wire        count_enable;
    wire [15:0] lines;
    wire [15:0] crc_c_errors;
    wire [15:0] crc_y_errors;
    wire [15:0] checksum_errors;
    wire [15:0] lock_losses;
    wire [15:0] truncated_lines;
    reg         writing;

    assign count_enable = run & ~restart;

    link_counter u_lines (
        .clk       (lclk),
        .rst_n     (link_rst_l_n),
        .clear     (restart),
        .increment ({6'd0, count_enable & line_event}),
        .count     (lines)
    );

    link_counter u_crc_c (
        .clk       (lclk),
        .rst_n     (link_rst_l_n),
        .clear     (restart),
        .increment ({6'd0, count_enable & crc_c_event}),
        .count     (crc_c_errors)
    );

    link_counter u_crc_y (
        .clk       (lclk),
        .rst_n     (link_rst_l_n),
        .clear     (restart),
        .increment ({6'd0, count_enable & crc_y_event}),
        .count     (crc_y_errors)
    );

    link_counter u_checksum (
        .clk       (lclk),
        .rst_n     (link_rst_l_n),
        .clear     (restart),
        .increment (count_enable ? checksum_events : 7'd0),
        .count     (checksum_errors)
    );

    link_counter u_lock_loss (
        .clk       (lclk),
        .rst_n     (link_rst_l_n),
        .clear     (restart),
        .increment ({6'd0, count_enable & lock_lost}),
        .count     (lock_losses)
    );

    link_counter u_truncated (
        .clk       (lclk),
        .rst_n     (link_rst_l_n),
        .clear     (restart),
        .increment ({6'd0, count_enable & truncate_event}),
        .count     (truncated_lines)
    );

    // writing starts with the first line start of a run
    always @(posedge lclk or negedge link_rst_l_n) begin
        if (!link_rst_l_n)
            writing <= 1'b0;
        else
            writing <= run & ~restart & (writing | line_event);
    end

    // lclk clock detector
    reg [2:0] divider;

    always @(posedge lclk or negedge link_rst_l_n) begin
        if (!link_rst_l_n)
            divider <= 3'd0;
        else
            divider <= divider + 3'd1;
    end

    // crossing, lclk end
    // The request is a toggle. Only the ring reset clears the two ends, and a
    // link reset leaves them as they are, so neither can see a phantom request
    // after a reset. The lclk end's readiness tells the rclk end that the
    // link is in reset.
    reg        request;
    reg  [2:0] select;
    wire       request_l;
    reg        acknowledge;
    reg [15:0] response;
    reg [15:0] register_value;

    sync_2ff u_request_sync (
        .clk   (lclk_free),
        .rst_n (cross_rst_l_n),
        .d     (request),
        .q     (request_l)
    );

    assign ring_pending = request_l ^ acknowledge;

    always @* begin
        case (select)
            3'd0:    register_value = {14'd0, writing & run, locked & run};
            3'd1:    register_value = lines;
            3'd2:    register_value = crc_c_errors;
            3'd3:    register_value = crc_y_errors;
            3'd4:    register_value = checksum_errors;
            3'd5:    register_value = lock_losses;
            3'd6:    register_value = truncated_lines;
            default: register_value = 16'd0;
        endcase
    end

    always @(posedge lclk or negedge cross_rst_l_n) begin
        if (!cross_rst_l_n)
            acknowledge <= 1'b0;
        else if (ring_pending)
            acknowledge <= request_l;
    end

    // response and select are read across the crossing only under the
    // handshake, so they have no reset, which would reach the far end between
    // its edges
    always @(posedge lclk) begin
        if (ring_pending)
            response <= register_value;
    end

    reg lclk_ready;

    always @(posedge lclk_free or negedge link_rst_l_n) begin
        if (!link_rst_l_n)
            lclk_ready <= 1'b0;
        else
            lclk_ready <= cross_rst_l_n;
    end

    // crossing, rclk end
    wire acknowledge_r;
    wire far_ready;
    wire tick;
    reg  near_ready;
    reg  tick_previous;
    wire ready;
    wire issue;

    sync_2ff u_acknowledge_sync (
        .clk   (rclk),
        .rst_n (cross_rst_r_n),
        .d     (acknowledge),
        .q     (acknowledge_r)
    );

    sync_2ff u_ready_sync (
        .clk   (rclk),
        .rst_n (cross_rst_r_n),
        .d     (lclk_ready),
        .q     (far_ready)
    );

    sync_2ff u_tick_sync (
        .clk   (rclk),
        .rst_n (cross_rst_r_n),
        .d     (divider[2]),
        .q     (tick)
    );

    always @(posedge rclk or negedge cross_rst_r_n) begin
        if (!cross_rst_r_n) begin
            near_ready <= 1'b0;
            request <= 1'b0;
            tick_previous <= 1'b0;
            ring_busy <= 1'b0;
        end else begin
            near_ready <= 1'b1;
            tick_previous <= tick;
            if (issue)
                request <= ~request;
            ring_busy <= issue | (request ^ acknowledge_r);
        end
    end

    assign ready = near_ready & far_ready;

    // ring node
    // Every link node decrements bits 2:0 of byte 0 as it forwards a frame,
    // taken or not, and takes the frame that arrives with 1 there. The copies
    // need no node number, and a frame leaves the last link node with its
    // node number less four, which the top adds back.
    reg [2:0]  state;
    reg [2:0]  byte_index;
    reg [7:0]  command;
    reg [15:0] address;
    reg [31:0] data;
    reg [7:0]  status;
    reg [5:0]  wait_count;
    reg [3:0]  quiet_count;

    wire       write;
    wire       tick_edge;
    wire       lclk_register;

    assign write = command[7];
    assign tick_edge = tick ^ tick_previous;
    assign lclk_register = (address >= 16'h0002) & (address <= 16'h0008);
    assign issue = (state == DECODE) & lclk_register & ~write & ready & ~(request ^ acknowledge_r);

    always @(posedge rclk) begin
        if (issue)
            select <= address[2:0] - 3'd2;
    end

    always @(posedge rclk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            state <= PASS;
            byte_index <= 3'd0;
            command <= 8'd0;
            address <= 16'd0;
            data <= 32'd0;
            status <= 8'd0;
            wait_count <= 6'd0;
            quiet_count <= 4'd0;
            link_run <= 1'b0;
            ring_out_data <= 8'd0;
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= 1'b0;

            case (state)
                PASS: begin
                    if (ring_in_valid) begin
                        byte_index <= byte_index + 3'd1;
                        if ((byte_index == 3'd0) && (ring_in_data[2:0] == 3'd1)) begin
                            command <= ring_in_data;
                            state <= TAKE;
                        end else begin
                            ring_out_valid <= 1'b1;
                            if (byte_index == 3'd0)
                                ring_out_data <= {ring_in_data[7:3], ring_in_data[2:0] - 3'd1};
                            else
                                ring_out_data <= ring_in_data;
                        end
                    end
                end

                TAKE: begin
                    if (ring_in_valid) begin
                        byte_index <= byte_index + 3'd1;
                        case (byte_index)
                            3'd1:    address[15:8] <= ring_in_data;
                            3'd2:    address[7:0] <= ring_in_data;
                            3'd3:    data[7:0] <= ring_in_data;
                            3'd4:    data[15:8] <= ring_in_data;
                            3'd5:    data[23:16] <= ring_in_data;
                            3'd6:    data[31:24] <= ring_in_data;
                            default: state <= DECODE;
                        endcase
                    end
                end

                DECODE: begin
                    state <= SEND;
                    status <= 8'h80;
                    wait_count <= 6'd0;
                    quiet_count <= 4'd0;
                    if (address == 16'h0000) begin
                        if (write)
                            status <= 8'h82;
                        else
                            data <= 32'h53444C00;
                    end else if (address == 16'h0001) begin
                        if (write)
                            link_run <= data[0];
                        else
                            data <= {31'd0, link_run};
                    end else if (lclk_register & ~write) begin
                        if (~ready)
                            status <= 8'h81;
                        else if (request ^ acknowledge_r)
                            status <= 8'h83;
                        else begin
                            state <= WAIT;
                        end
                    end else begin
                        status <= 8'h82;
                    end
                end

                WAIT: begin
                    wait_count <= wait_count + 6'd1;
                    if (tick_edge)
                        quiet_count <= 4'd0;
                    else
                        quiet_count <= quiet_count + 4'd1;

                    if (~ready) begin
                        status <= 8'h81;
                        state <= SEND;
                    end else if (acknowledge_r == request) begin
                        data <= {16'd0, response};
                        state <= SEND;
                    end else if ((wait_count == 6'd63) | ((quiet_count == 4'd15) & ~tick_edge)) begin
                        status <= 8'h81;
                        state <= SEND;
                    end
                end

                SEND: begin
                    ring_out_valid <= 1'b1;
                    byte_index <= byte_index + 3'd1;
                    case (byte_index)
                        3'd0:    ring_out_data <= {command[7:3], command[2:0] - 3'd1};
                        3'd1:    ring_out_data <= address[15:8];
                        3'd2:    ring_out_data <= address[7:0];
                        3'd3:    ring_out_data <= data[7:0];
                        3'd4:    ring_out_data <= data[15:8];
                        3'd5:    ring_out_data <= data[23:16];
                        3'd6:    ring_out_data <= data[31:24];
                        default: ring_out_data <= status;
                    endcase
                    if (byte_index == 3'd7)
                        state <= PASS;
                end

                default: begin
                    state <= PASS;
                end
            endcase
        end
    end

endmodule
