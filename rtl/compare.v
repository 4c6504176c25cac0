module compare (
    input              clk,
    input              rst_n,

    // main register of raster_out, and whether its previous content left
    input              left,
    input      [159:0] leave_data,
    input      [11:0]  leave_line,
    input      [8:0]   leave_beat,
    input              leave_parity,
    input              leave_end,
    input              leave_abandoned,

    // the beat that left, to pattern_gen
    output             beat_valid,
    output reg [11:0]  beat_line,
    output reg [8:0]   beat_index,
    input      [159:0] expected,

    // pairs that end without a beat
    input              abandon_valid,
    input      [10:0]  abandon_index,
    input              abort_valid,
    input      [10:0]  abort_index,
    input      [11:0]  abort_break,

    output reg         cmp_valid,
    output reg [11:0]  cmp_line,
    output reg [8:0]   cmp_beat,
    output reg [15:0]  cmp_mask,
    output reg [159:0] cmp_actual,
    output reg [159:0] cmp_expected,
    output reg         cmp_parity,

    output reg         pair_end_valid,
    output reg [10:0]  pair_end_index,
    output reg         pair_end_abandoned,
    output reg [11:0]  pair_end_break,
    output reg         ev_pair_out,
    output reg         ev_parity,
    output             busy
);

    reg [159:0] actual;
    reg         parity;
    reg         last;
    reg         abandoned;

    always @(posedge clk) begin
        actual <= leave_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_line <= 12'd0;
            beat_index <= 9'd0;
            parity <= 1'b0;
            last <= 1'b0;
            abandoned <= 1'b0;
        end else begin
            beat_line <= leave_line;
            beat_index <= leave_beat;
            parity <= leave_parity;
            last <= leave_end;
            abandoned <= leave_abandoned;
        end
    end

    assign beat_valid = left;

    wire [15:0] mask;
    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            assign mask[lane] = actual[lane*10 +: 10] != expected[lane*10 +: 10];
        end
    endgenerate

    always @(posedge clk) begin
        cmp_actual <= actual;
        cmp_expected <= expected;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmp_line <= 12'd0;
            cmp_beat <= 9'd0;
            cmp_mask <= 16'd0;
            cmp_parity <= 1'b0;
        end else begin
            cmp_line <= beat_line;
            cmp_beat <= beat_index;
            cmp_mask <= mask;
            cmp_parity <= parity;
        end
    end

    // end of pair, one cycle after its last compared beat
    reg        end_valid;
    reg [10:0] end_index;
    reg        end_abandoned;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmp_valid <= 1'b0;
            ev_parity <= 1'b0;
            end_valid <= 1'b0;
            end_index <= 11'd0;
            end_abandoned <= 1'b0;
        end else begin
            cmp_valid <= beat_valid;
            ev_parity <= beat_valid & parity;
            end_valid <= beat_valid & last;
            end_index <= beat_line[11:1];
            end_abandoned <= abandoned;
        end
    end

    // ends without a beat wait for a free cycle
    reg        abandon_held;
    reg [10:0] abandon_held_index;
    reg        abort_held;
    reg [10:0] abort_held_index;
    reg [11:0] abort_held_break;

    wire take_abandon = ~end_valid & abandon_held;
    wire take_abort = ~end_valid & ~abandon_held & abort_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandon_held <= 1'b0;
            abandon_held_index <= 11'd0;
            abort_held <= 1'b0;
            abort_held_index <= 11'd0;
            abort_held_break <= 12'd0;
        end else begin
            if (abandon_valid) begin
                abandon_held <= 1'b1;
                abandon_held_index <= abandon_index;
            end else if (take_abandon) begin
                abandon_held <= 1'b0;
            end
            if (abort_valid) begin
                abort_held <= 1'b1;
                abort_held_index <= abort_index;
                abort_held_break <= abort_break;
            end else if (take_abort) begin
                abort_held <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_end_valid <= 1'b0;
            pair_end_index <= 11'd0;
            pair_end_abandoned <= 1'b0;
            pair_end_break <= 12'd0;
            ev_pair_out <= 1'b0;
        end else begin
            pair_end_valid <= end_valid | abandon_held | abort_held;
            pair_end_index <= end_valid ? end_index : (abandon_held ? abandon_held_index : abort_held_index);
            pair_end_abandoned <= end_valid ? end_abandoned : 1'b1;
            pair_end_break <= take_abort ? abort_held_break : 12'd0;
            ev_pair_out <= end_valid & ~end_abandoned;
        end
    end

    assign busy = beat_valid | cmp_valid | end_valid | abandon_held | abort_held | pair_end_valid;

endmodule
