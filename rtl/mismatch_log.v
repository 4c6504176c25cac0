module mismatch_log #(
    parameter LOG_DEPTH = 16
) (
    input          clk,
    input          rst_n,
    input          cmp_valid,
    input  [11:0]  cmp_line,
    input  [8:0]   cmp_beat,
    input  [15:0]  cmp_mask,
    input  [159:0] cmp_actual,
    input  [159:0] cmp_expected,
    input          arm,
    input  [5:0]   rd_index,
    output [63:0]  rd_entry,
    output [7:0]   count,
    output         full,
    output         armed
);

    localparam ENTRY_BITS = 45;
    localparam LANE_BITS = 24;
    localparam [6:0] DEPTH = LOG_DEPTH[6:0];

    // running mismatch count per lane, sklansky tree
    // counted ahead of the beat register to split the path from cmp_mask to the entries
    wire [5*15*4-1:0] tree;

    genvar lane;
    genvar step;
    genvar entry;
    generate
        for (lane = 0; lane < 15; lane = lane + 1) begin : g_leaf
            assign tree[lane*4 +: 4] = {3'd0, cmp_mask[lane]};
        end
        for (step = 0; step < 4; step = step + 1) begin : g_step
            for (lane = 0; lane < 15; lane = lane + 1) begin : g_lane
                localparam integer HERE = (step * 15 + lane) * 4;
                localparam integer NEXT = ((step + 1) * 15 + lane) * 4;
                localparam integer LEFT = (step * 15 + ((lane >> (step + 1)) << (step + 1)) + (1 << step) - 1) * 4;
                if (((lane >> step) & 1) == 1) begin : g_add
                    assign tree[NEXT +: 4] = tree[HERE +: 4] + tree[LEFT +: 4];
                end else begin : g_pass
                    assign tree[NEXT +: 4] = tree[HERE +: 4];
                end
            end
        end
    endgenerate

    wire [15*4-1:0] running = tree[4*15*4 +: 15*4];
    wire [4:0]      total = {1'b0, running[14*4 +: 4]} + {4'd0, cmp_mask[15]};

    // lanes packed ahead of the beat register: slot k takes the lane whose
    // mismatch is the k-th of the beat, so that after the register the slots
    // only move by the fill count to their entries
    localparam SLOTS = 16;
    reg [SLOTS*LANE_BITS-1:0] packed_slots;
    reg [SLOTS-1:0]           packed_used;
    wire [16*4-1:0]           preceding = {running, 4'd0};
    integer slot_index;
    integer lane_index;

    always @* begin
        packed_slots = {SLOTS*LANE_BITS{1'b0}};
        packed_used = {SLOTS{1'b0}};
        for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
            // the k-th mismatch is never in a lane below k
            for (lane_index = slot_index; lane_index < 16; lane_index = lane_index + 1) begin
                if (cmp_mask[lane_index] && preceding[lane_index*4 +: 4] == slot_index[3:0]) begin
                    packed_slots[slot_index*LANE_BITS +: LANE_BITS] = packed_slots[slot_index*LANE_BITS +: LANE_BITS] |
                        {cmp_expected[lane_index*10 +: 10], cmp_actual[lane_index*10 +: 10], lane_index[3:0]};
                end
            end
            packed_used[slot_index] = (slot_index < total);
        end
    end

    // beat registers
    reg                       beat_valid;
    reg  [11:0]               beat_line;
    reg  [8:0]                beat_number;
    reg  [SLOTS*LANE_BITS-1:0] beat_slots;
    reg  [SLOTS-1:0]          beat_used;
    reg  [4:0]                beat_total;
    reg                       beat_arm;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_line <= 12'd0;
            beat_number <= 9'd0;
            beat_slots <= {SLOTS*LANE_BITS{1'b0}};
            beat_used <= {SLOTS{1'b0}};
            beat_total <= 5'd0;
            beat_arm <= 1'b0;
        end else begin
            beat_valid <= cmp_valid;
            beat_line <= cmp_line;
            beat_number <= cmp_beat;
            beat_slots <= packed_slots;
            beat_used <= packed_used;
            beat_total <= total;
            beat_arm <= arm;
        end
    end

    // log state
    reg  [5:0] fill;
    reg        logging;

    wire       take_beat = beat_valid & logging & ~beat_arm;

    // slots moved up by the fill count, one stage per bit of it: entry j
    // takes slot j - fill. Slots moved past the last entry are dropped.
    localparam STAGE_WIDTH = LOG_DEPTH * (LANE_BITS + 1);
    wire [7*STAGE_WIDTH-1:0] moved;
    wire [LOG_DEPTH*(LANE_BITS+1)-1:0] slot_words;

    genvar stage;
    generate
        for (entry = 0; entry < LOG_DEPTH; entry = entry + 1) begin : g_slot_word
            if (entry < SLOTS) begin : g_slot
                assign slot_words[entry*(LANE_BITS+1) +: LANE_BITS+1] =
                    {beat_used[entry], beat_slots[entry*LANE_BITS +: LANE_BITS]};
            end else begin : g_empty
                assign slot_words[entry*(LANE_BITS+1) +: LANE_BITS+1] = {LANE_BITS+1{1'b0}};
            end
        end
        assign moved[0 +: STAGE_WIDTH] = slot_words;
        for (stage = 0; stage < 6; stage = stage + 1) begin : g_move
            localparam integer STEP = (1 << stage) * (LANE_BITS + 1);
            wire [STAGE_WIDTH-1:0] here = moved[stage*STAGE_WIDTH +: STAGE_WIDTH];
            wire [STAGE_WIDTH-1:0] up;
            if (STEP >= STAGE_WIDTH) begin : g_out
                assign up = {STAGE_WIDTH{1'b0}};
            end else begin : g_up
                assign up = {here[STAGE_WIDTH-STEP-1:0], {STEP{1'b0}}};
            end
            assign moved[(stage+1)*STAGE_WIDTH +: STAGE_WIDTH] = fill[stage] ? up : here;
        end
    endgenerate

    wire [STAGE_WIDTH-1:0] placed = moved[6*STAGE_WIDTH +: STAGE_WIDTH];

    // entries
    wire [6:0] fill_end = {1'b0, fill} + {2'b00, beat_total};
    wire [LOG_DEPTH*ENTRY_BITS-1:0] entries;

    generate
        for (entry = 0; entry < LOG_DEPTH; entry = entry + 1) begin : g_entry
            reg [ENTRY_BITS-1:0] value;
            wire [LANE_BITS:0] routed = placed[entry*(LANE_BITS+1) +: LANE_BITS+1];
            wire write = take_beat & routed[LANE_BITS];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= {ENTRY_BITS{1'b0}};
                end else if (write) begin
                    value <= {routed[23:4], beat_number, routed[3:0], beat_line};
                end
            end

            assign entries[entry*ENTRY_BITS +: ENTRY_BITS] = value;
        end
    endgenerate

    // fill count and arming
    wire [6:0] fill_limit = (fill_end > DEPTH) ? DEPTH : fill_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 6'd0;
            logging <= 1'b0;
        end else if (beat_arm) begin
            fill <= 6'd0;
            logging <= 1'b1;
        end else if (take_beat) begin
            fill <= fill_limit[5:0];
            logging <= (fill_limit != DEPTH);
        end
    end

    // read port
    reg [ENTRY_BITS-1:0] read_select;
    reg [ENTRY_BITS-1:0] read_word;
    integer entry_index;

    always @* begin
        read_select = {ENTRY_BITS{1'b0}};
        for (entry_index = 0; entry_index < LOG_DEPTH; entry_index = entry_index + 1) begin
            read_select = read_select | ({ENTRY_BITS{rd_index == entry_index[5:0]}} & entries[entry_index*ENTRY_BITS +: ENTRY_BITS]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= {ENTRY_BITS{1'b0}};
        end else if (rd_index < fill) begin
            read_word <= read_select;
        end else begin
            read_word <= {ENTRY_BITS{1'b0}};
        end
    end

    assign rd_entry = {{64-ENTRY_BITS{1'b0}}, read_word};
    assign count = {2'b00, fill};
    assign full = ({1'b0, fill} == DEPTH);
    assign armed = logging;

endmodule
