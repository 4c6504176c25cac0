module pattern_gen (
    input              clk,
    input              rst_n,
    input      [1:0]   pattern,
    input      [9:0]   flat_y,
    input      [9:0]   flat_c,

    // beat being compared, picture line and beat within the line
    input              beat_valid,
    input      [11:0]  beat_line,
    input      [8:0]   beat_index,
    output reg [159:0] expected
);

    localparam [1:0] FLAT = 2'd0;
    localparam [1:0] RAMP = 2'd1;
    localparam [1:0] BARS = 2'd2;

    // q(i) for i < 183 as a linear function of q(0) to q(22)
    function [183*23-1:0] prbs_taps;
        input integer unused;
        integer bit_index;
        reg [183*23-1:0] taps;
        begin
            taps = {183*23{1'b0}};
            for (bit_index = 0; bit_index < 23; bit_index = bit_index + 1) begin
                taps[bit_index*23 + bit_index] = 1'b1;
            end
            for (bit_index = 23; bit_index < 183; bit_index = bit_index + 1) begin
                taps[bit_index*23 +: 23] = taps[(bit_index - 23)*23 +: 23] ^ taps[(bit_index - 18)*23 +: 23];
            end
            prbs_taps = taps;
        end
    endfunction

    localparam [183*23-1:0] TAPS = prbs_taps(0);

    // prbs: 160 bits a beat, restarted from y + 1 on the first beat of each line
    reg  [22:0]  state;
    wire [11:0]  seed = beat_line + 12'd1;
    wire [22:0]  origin = (beat_index == 9'd0) ? {11'd0, seed} : state;
    wire [22:0]  next_state;
    wire [143:0] prbs_bits;

    genvar position;
    generate
        for (position = 0; position < 23; position = position + 1) begin : g_state
            assign next_state[position] = ^(origin & TAPS[(160 + position)*23 +: 23]);
        end
        for (position = 0; position < 144; position = position + 1) begin : g_bit
            localparam integer INDEX = 10 * (position / 9) + position % 9;
            assign prbs_bits[position] = ^(origin & TAPS[INDEX*23 +: 23]);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 23'd0;
        end else if (beat_valid) begin
            state <= next_state;
        end
    end

    // ramp: luma of pixel x on line y is 64 + (x + y) mod 512
    wire [8:0] ramp_base = {beat_index[5:0], 3'd0} + beat_line[8:0];

    // colour bars, 60 beats to a bar
    reg [2:0] bar;
    always @(*) begin
        if (beat_index < 9'd60) begin
            bar = 3'd0;
        end else if (beat_index < 9'd120) begin
            bar = 3'd1;
        end else if (beat_index < 9'd180) begin
            bar = 3'd2;
        end else if (beat_index < 9'd240) begin
            bar = 3'd3;
        end else if (beat_index < 9'd300) begin
            bar = 3'd4;
        end else if (beat_index < 9'd360) begin
            bar = 3'd5;
        end else if (beat_index < 9'd420) begin
            bar = 3'd6;
        end else begin
            bar = 3'd7;
        end
    end

    reg [9:0] bar_y;
    reg [9:0] bar_cb;
    reg [9:0] bar_cr;
    always @(*) begin
        case (bar)
            3'd0: begin
                bar_y = 10'd721;
                bar_cb = 10'd512;
                bar_cr = 10'd512;
            end
            3'd1: begin
                bar_y = 10'd646;
                bar_cb = 10'd176;
                bar_cr = 10'd567;
            end
            3'd2: begin
                bar_y = 10'd525;
                bar_cb = 10'd625;
                bar_cr = 10'd176;
            end
            3'd3: begin
                bar_y = 10'd450;
                bar_cb = 10'd289;
                bar_cr = 10'd231;
            end
            3'd4: begin
                bar_y = 10'd335;
                bar_cb = 10'd735;
                bar_cr = 10'd793;
            end
            3'd5: begin
                bar_y = 10'd260;
                bar_cb = 10'd399;
                bar_cr = 10'd848;
            end
            3'd6: begin
                bar_y = 10'd139;
                bar_cb = 10'd848;
                bar_cr = 10'd457;
            end
            default: begin
                bar_y = 10'd64;
                bar_cb = 10'd512;
                bar_cr = 10'd512;
            end
        endcase
    end

    // lane i holds sample 16 b + i: Cb, Y, Cr, Y
    wire [159:0] flat_samples;
    wire [159:0] ramp_samples;
    wire [159:0] bar_samples;
    wire [159:0] prbs_samples;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            wire [8:0] low = prbs_bits[lane*9 +: 9];
            assign prbs_samples[lane*10 +: 10] = {~low[8], low};
            if (lane % 2 == 1) begin : g_luma
                localparam [8:0] PIXEL = lane / 2;
                wire [8:0] ramp_offset = ramp_base + PIXEL;
                assign flat_samples[lane*10 +: 10] = flat_y;
                assign ramp_samples[lane*10 +: 10] = {1'b0, ramp_offset} + 10'd64;
                assign bar_samples[lane*10 +: 10] = bar_y;
            end else begin : g_chroma
                assign flat_samples[lane*10 +: 10] = flat_c;
                assign ramp_samples[lane*10 +: 10] = 10'd512;
                assign bar_samples[lane*10 +: 10] = (lane % 4 == 0) ? bar_cb : bar_cr;
            end
        end
    endgenerate

    always @(*) begin
        case (pattern)
            FLAT: expected = flat_samples;
            RAMP: expected = ramp_samples;
            BARS: expected = bar_samples;
            default: expected = prbs_samples;
        endcase
    end

endmodule
