module top_ring_counters (
    input         clk,
    input         rst_n,
    input         clear,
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
    input  [7:0]  log_count,
    input         log_full,
    input         log_armed,
    input  [4:0]  select,
    output [31:0] value
);

    // event registers
    reg  [8:0]  event_seen;
    reg         beat_seen;
    reg  [15:0] beat_mask;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_seen <= 9'd0;
            beat_seen <= 1'b0;
            beat_mask <= 16'd0;
        end else begin
            event_seen <= {ev_parity, ev_flush, ev_high_water, ev_abort, ev_abandon, ev_pair_out};
            beat_seen <= cmp_valid;
            beat_mask <= cmp_mask;
        end
    end

    // event counters, in address order from PAIRS_OUT
    wire [9*32-1:0] totals;

    genvar index;
    generate
        for (index = 0; index < 9; index = index + 1) begin : g_counter
            reg [31:0] total;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    total <= 32'd0;
                end else if (clear) begin
                    total <= 32'd0;
                end else if (event_seen[index]) begin
                    total <= total + 32'd1;
                end
            end

            assign totals[index*32 +: 32] = total;
        end
    endgenerate

    // mismatching samples, counted one cycle after the beat
    reg  [4:0]  beat_count;
    reg         count_valid;
    reg  [4:0]  count_seen;
    reg  [31:0] mismatches;
    integer     lane;

    always @* begin
        beat_count = 5'd0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            beat_count = beat_count + {4'd0, beat_mask[lane]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
            count_seen <= 5'd0;
        end else begin
            count_valid <= beat_seen;
            count_seen <= beat_count;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatches <= 32'd0;
        end else if (clear) begin
            mismatches <= 32'd0;
        end else if (count_valid) begin
            mismatches <= mismatches + {27'd0, count_seen};
        end
    end

    // register select
    reg [31:0] selected;

    always @* begin
        case (select)
            5'h04: selected = {22'd0, log_armed, log_full, log_count};
            5'h05: selected = {8'd0, rel_rate, 3'd0, rel_acquired, 5'd0, rel_expected};
            5'h06: selected = {4'd0, skew_max, 4'd0, skew_last};
            5'h08: selected = totals[0*32 +: 32];
            5'h09: selected = totals[1*32 +: 32];
            5'h0a: selected = totals[2*32 +: 32];
            5'h0b: selected = totals[3*32 +: 32];
            5'h0c: selected = totals[4*32 +: 32];
            5'h0d: selected = totals[5*32 +: 32];
            5'h0e: selected = totals[6*32 +: 32];
            5'h0f: selected = totals[7*32 +: 32];
            5'h10: selected = mismatches;
            5'h11: selected = totals[8*32 +: 32];
            default: selected = 32'd0;
        endcase
    end

    assign value = selected;

endmodule
