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
    genvar bank_id;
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

    // beat registers
    reg          beat_valid;
    reg  [11:0]  beat_line;
    reg  [8:0]   beat_number;
    reg  [15:0]  beat_mask;
    reg  [59:0]  beat_running;
    reg  [4:0]   beat_total;
    reg  [159:0] beat_actual;
    reg  [159:0] beat_expected;
    reg          beat_arm;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_line <= 12'd0;
            beat_number <= 9'd0;
            beat_mask <= 16'd0;
            beat_running <= 60'd0;
            beat_total <= 5'd0;
            beat_actual <= 160'd0;
            beat_expected <= 160'd0;
            beat_arm <= 1'b0;
        end else begin
            beat_valid <= cmp_valid;
            beat_line <= cmp_line;
            beat_number <= cmp_beat;
            beat_mask <= cmp_mask;
            beat_running <= running;
            beat_total <= total;
            beat_actual <= cmp_actual;
            beat_expected <= cmp_expected;
            beat_arm <= arm;
        end
    end

    // log state
    reg  [5:0] fill;
    reg        logging;

    wire [5:0] room = DEPTH[5:0] - fill;
    wire       take_beat = beat_valid & logging & ~beat_arm;

    // lane to bank routing
    // entry j takes its data from bank j mod 16. A beat fills at most 16 consecutive
    // entries, which never share a bank.
    wire [16*16-1:0] hit;
    wire [16*LANE_BITS-1:0] lane_data;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_route
            localparam [3:0] LANE_ID = lane;
            wire [3:0] preceding;
            wire [3:0] bank;
            wire       taken;
            if (lane == 0) begin : g_first
                assign preceding = 4'd0;
            end else begin : g_rest
                assign preceding = beat_running[(lane-1)*4 +: 4];
            end
            assign taken = beat_mask[lane] & ({2'b00, preceding} < room);
            assign bank = fill[3:0] + preceding;
            assign lane_data[lane*LANE_BITS +: LANE_BITS] = {beat_expected[lane*10 +: 10], beat_actual[lane*10 +: 10], LANE_ID};
            for (bank_id = 0; bank_id < 16; bank_id = bank_id + 1) begin : g_bank
                localparam [3:0] BANK_ID = bank_id;
                assign hit[bank_id*16+lane] = taken & (bank == BANK_ID);
            end
        end
    endgenerate

    reg [16*LANE_BITS-1:0] bank_data;
    integer bank_index;
    integer lane_index;

    always @* begin
        bank_data = {16*LANE_BITS{1'b0}};
        for (bank_index = 0; bank_index < 16; bank_index = bank_index + 1) begin
            for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin
                bank_data[bank_index*LANE_BITS +: LANE_BITS] = bank_data[bank_index*LANE_BITS +: LANE_BITS] | ({LANE_BITS{hit[bank_index*16+lane_index]}} & lane_data[lane_index*LANE_BITS +: LANE_BITS]);
            end
        end
    end

    // entries
    wire [6:0] fill_end = {1'b0, fill} + {2'b00, beat_total};
    wire [LOG_DEPTH*ENTRY_BITS-1:0] entries;

    generate
        for (entry = 0; entry < LOG_DEPTH; entry = entry + 1) begin : g_entry
            localparam integer BANK = entry % 16;
            localparam [6:0] POSITION = entry;
            reg [ENTRY_BITS-1:0] value;
            wire write = take_beat & ({1'b0, fill} <= POSITION) & (POSITION < fill_end);
            wire [LANE_BITS-1:0] routed = bank_data[BANK*LANE_BITS +: LANE_BITS];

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
