module lb_read (
    input              clk,
    input              rst_n,
    input              run,
    input              run_start,

    // from lb_write
    input              ready_valid,
    input              ready_bank,
    input      [10:0]  ready_index,
    input              start_valid,
    input              start_bank,

    // from the release, a pair aborted after it was handed over
    input              abort_valid,
    input      [10:0]  abort_index,

    // line buffer read ports, rd_data registered beside the macros
    output     [9:0]   rd_en,
    output     [99:0]  rd_addr,
    input      [319:0] rd_data,

    // beats in raster order, to raster_out
    output             beat_valid,
    input              beat_ready,
    output     [159:0] beat_data,
    output     [11:0]  beat_line,
    output     [8:0]   beat_index,
    output             beat_parity,
    output             beat_end,

    output reg         abandon_valid,
    output reg [10:0]  abandon_index,
    output reg         ev_abandon,
    output             busy
);

    localparam [8:0] LAST_BEAT = 9'd479;

    // pairs written and not yet read, one per bank
    reg [1:0]  pending;
    reg [21:0] pair_of_bank;
    reg        bank;

    // next beat, by half-row of 15 samples and sample offset within it
    reg        odd;
    reg [8:0]  beat;
    reg [3:0]  offset;
    reg [8:0]  half;

    // descriptors of beats whose rows are in flight: valid, bank, odd, beat, offset, first group
    reg [16:0] stage1;
    reg [16:0] stage2;
    reg [16:0] stage3;

    // four formed beats cover the three in flight when the port stalls
    reg [182:0] slot0;
    reg [182:0] slot1;
    reg [182:0] slot2;
    reg [182:0] slot3;
    reg [1:0]   read_pointer;
    reg [1:0]   write_pointer;
    reg [2:0]   count;

    wire active = pending[bank];
    wire [10:0] current_pair = bank ? pair_of_bank[21:11] : pair_of_bank[10:0];

    // an abort that comes with the hand-over of its own pair is taken in the next cycle,
    // once the pair is pending
    reg        abort_next;
    reg [10:0] abort_next_index;
    wire        abort_in = abort_valid | abort_next;
    wire [10:0] abort_in_index = abort_next ? abort_next_index : abort_index;

    // abandonment, one pair per cycle
    wire [1:0] abort_match;
    assign abort_match[0] = pending[0] & (pair_of_bank[10:0] == abort_in_index);
    assign abort_match[1] = pending[1] & (pair_of_bank[21:11] == abort_in_index);

    wire start_hit = start_valid & pending[start_bank];
    wire abort_hit = abort_in & (|abort_match);
    wire abort_with_ready = abort_valid & ~abort_next & ~(|abort_match) & ready_valid & (ready_index == abort_index);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_next <= 1'b0;
            abort_next_index <= 11'd0;
        end else begin
            abort_next <= abort_with_ready & ~run_start;
            abort_next_index <= abort_index;
        end
    end
    wire stop_hit = ~run & (|pending);
    wire abandon = start_hit | abort_hit | stop_hit;
    reg  target;
    always @(*) begin
        if (start_hit) begin
            target = start_bank;
        end else if (abort_hit) begin
            target = abort_match[1];
        end else begin
            target = pending[bank] ? bank : ~bank;
        end
    end
    wire abandon_current = abandon & (target == bank);
    wire [10:0] target_pair = target ? pair_of_bank[21:11] : pair_of_bank[10:0];

    // beats that can still arrive must fit beside those already held
    wire pop = beat_valid & beat_ready;
    wire [1:0] next_read_pointer = read_pointer + {1'b0, pop};
    wire [3:0] held = {1'b0, count} - {3'd0, pop};
    wire [3:0] in_flight = {3'd0, stage1[16]} + {3'd0, stage2[16]} + {3'd0, stage3[16]};
    wire room = (held + in_flight) < 4'd4;
    wire go = run & active & ~abandon & room;

    // a beat needs two consecutive half-rows, which always sit in different macro groups.
    // Only the group of the new half-row is read, and the other group relies on its macros
    // holding their outputs from the earlier read.
    wire [8:0] next_half = half + 9'd1;
    wire       next_group = next_half[0] ^ odd;
    wire       first_group = half[0] ^ odd;
    wire       both_groups = offset == 4'd0;

    reg        read_low;
    reg        read_high;
    reg [9:0]  read_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_low <= 1'b0;
            read_high <= 1'b0;
        end else begin
            read_low <= go & (both_groups | ~next_group);
            read_high <= go & (both_groups | next_group);
        end
    end

    always @(posedge clk) begin
        read_address <= {bank, odd, next_half[8:1]};
    end

    assign rd_en = {{5{read_high}}, {5{read_low}}};
    assign rd_addr = {10{read_address}};

    // read position and pair bookkeeping
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 2'd0;
            pair_of_bank <= 22'd0;
            bank <= 1'b0;
            odd <= 1'b0;
            beat <= 9'd0;
            offset <= 4'd0;
            half <= 9'd0;
        end else if (run_start) begin
            pending <= 2'd0;
            bank <= 1'b0;
            odd <= 1'b0;
            beat <= 9'd0;
            offset <= 4'd0;
            half <= 9'd0;
        end else begin
            if (ready_valid) begin
                pending[ready_bank] <= 1'b1;
                if (ready_bank) begin
                    pair_of_bank[21:11] <= ready_index;
                end else begin
                    pair_of_bank[10:0] <= ready_index;
                end
            end
            if (abandon) begin
                pending[target] <= 1'b0;
            end
            if (ready_valid & ~(|pending)) begin
                bank <= ready_bank;
            end
            if (abandon_current) begin
                bank <= ~bank;
                odd <= 1'b0;
                beat <= 9'd0;
                offset <= 4'd0;
                half <= 9'd0;
            end else if (go) begin
                if (beat == LAST_BEAT) begin
                    beat <= 9'd0;
                    offset <= 4'd0;
                    half <= 9'd0;
                    odd <= ~odd;
                    if (odd) begin
                        pending[bank] <= 1'b0;
                        bank <= ~bank;
                    end
                end else begin
                    beat <= beat + 9'd1;
                    if (offset == 4'd14) begin
                        offset <= 4'd0;
                        half <= half + 9'd2;
                    end else begin
                        offset <= offset + 4'd1;
                        half <= next_half;
                    end
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandon_valid <= 1'b0;
            abandon_index <= 11'd0;
            ev_abandon <= 1'b0;
        end else begin
            abandon_valid <= abandon;
            abandon_index <= target_pair;
            ev_abandon <= start_hit;
        end
    end

    // descriptor pipeline, matching the read latency
    wire kill1 = abandon_current & (stage1[15] == bank);
    wire kill2 = abandon_current & (stage2[15] == bank);
    wire kill3 = abandon_current & (stage3[15] == bank);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 17'd0;
            stage2 <= 17'd0;
            stage3 <= 17'd0;
        end else begin
            stage1 <= {go, bank, odd, beat, offset, first_group};
            stage2 <= {stage1[16] & ~kill1, stage1[15:0]};
            stage3 <= {stage2[16] & ~kill2, stage2[15:0]};
        end
    end

    wire       form_valid = stage3[16] & ~kill3;
    wire       form_bank = stage3[15];
    wire       form_odd = stage3[14];
    wire [8:0] form_beat = stage3[13:5];
    wire [3:0] form_offset = stage3[4:1];
    wire       form_group = stage3[0];

    // macros 0 to 4 form the low group and 5 to 9 the high group
    wire [149:0] low_samples;
    wire [149:0] high_samples;
    wire [4:0]   low_error;
    wire [4:0]   high_error;
    genvar word;
    generate
        for (word = 0; word < 5; word = word + 1) begin : g_word
            wire [31:0] low_word = rd_data[word*32 +: 32];
            wire [31:0] high_word = rd_data[(word + 5)*32 +: 32];
            assign low_samples[word*30 +: 30] = low_word[29:0];
            assign high_samples[word*30 +: 30] = high_word[29:0];
            assign low_error[word] = (^{low_word[30], low_word[14:0]}) | (^{low_word[31], low_word[29:15]});
            assign high_error[word] = (^{high_word[30], high_word[14:0]}) | (^{high_word[31], high_word[29:15]});
        end
    endgenerate

    // realignment: drop the first offset samples of the two half-rows
    wire [299:0] window = form_group ? {low_samples, high_samples} : {high_samples, low_samples};
    wire [229:0] shift80 = form_offset[3] ? {10'd0, window[299:80]} : window[229:0];
    wire [189:0] shift40 = form_offset[2] ? shift80[229:40] : shift80[189:0];
    wire [169:0] shift20 = form_offset[1] ? shift40[189:20] : shift40[169:0];
    wire [159:0] samples = form_offset[0] ? shift20[169:10] : shift20[159:0];

    // parity of the six words that hold samples of the beat
    wire [9:0] word_error = form_group ? {low_error, high_error} : {high_error, low_error};
    reg  [3:0] first_word;
    always @(*) begin
        case (form_offset)
            4'd0, 4'd1, 4'd2: first_word = 4'd0;
            4'd3, 4'd4, 4'd5: first_word = 4'd1;
            4'd6, 4'd7, 4'd8: first_word = 4'd2;
            4'd9, 4'd10, 4'd11: first_word = 4'd3;
            default: first_word = 4'd4;
        endcase
    end
    wire [5:0] beat_words = word_error[first_word +: 6];
    wire       parity_error = |beat_words;

    wire [10:0] form_pair = form_bank ? pair_of_bank[21:11] : pair_of_bank[10:0];
    wire        form_end = form_odd & (form_beat == LAST_BEAT);
    wire [182:0] formed = {form_end, parity_error, form_beat, form_pair, form_odd, samples};

    // an abandoned pair can only own the newest queue entries
    wire [1:0] age0 = 2'd0 - read_pointer;
    wire [1:0] age1 = 2'd1 - read_pointer;
    wire [1:0] age2 = 2'd2 - read_pointer;
    wire [1:0] age3 = 2'd3 - read_pointer;

    wire [3:0] slot_held;
    assign slot_held[0] = {1'b0, age0} < count;
    assign slot_held[1] = {1'b0, age1} < count;
    assign slot_held[2] = {1'b0, age2} < count;
    assign slot_held[3] = {1'b0, age3} < count;

    wire [3:0] slot_dropped;
    assign slot_dropped[0] = slot_held[0] & (slot0[171:161] == current_pair);
    assign slot_dropped[1] = slot_held[1] & (slot1[171:161] == current_pair);
    assign slot_dropped[2] = slot_held[2] & (slot2[171:161] == current_pair);
    assign slot_dropped[3] = slot_held[3] & (slot3[171:161] == current_pair);

    wire [2:0] dropped = abandon_current ? ({2'd0, slot_dropped[0]} + {2'd0, slot_dropped[1]} + {2'd0, slot_dropped[2]} + {2'd0, slot_dropped[3]}) : 3'd0;
    wire push = form_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot0 <= 183'd0;
            slot1 <= 183'd0;
            slot2 <= 183'd0;
            slot3 <= 183'd0;
        end else begin
            if (push & (write_pointer == 2'd0)) begin
                slot0 <= formed;
            end
            if (push & (write_pointer == 2'd1)) begin
                slot1 <= formed;
            end
            if (push & (write_pointer == 2'd2)) begin
                slot2 <= formed;
            end
            if (push & (write_pointer == 2'd3)) begin
                slot3 <= formed;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            read_pointer <= next_read_pointer;
            write_pointer <= write_pointer - dropped[1:0] + {1'b0, push};
            count <= count - dropped - {2'd0, pop} + {2'd0, push};
        end
    end

    // the head is kept in a register of its own, loaded with the slot that the
    // next read pointer selects, so that the beat leaves from a register and not
    // from the select: the raster port registers stand beyond the upper macro
    // row, which the four slots' 732 nets could not all cross
    reg [182:0] next_head;
    always @(*) begin
        case (next_read_pointer)
            2'd0: next_head = slot0;
            2'd1: next_head = slot1;
            2'd2: next_head = slot2;
            default: next_head = slot3;
        endcase
        if (push & (write_pointer == next_read_pointer)) begin
            next_head = formed;
        end
    end

    reg [182:0] head;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 183'd0;
        end else begin
            head <= next_head;
        end
    end

    // nothing leaves in the cycle that drops entries
    assign beat_valid = (count != 3'd0) & ~abandon;
    assign beat_data = head[159:0];
    assign beat_line = head[171:160];
    assign beat_index = head[180:172];
    assign beat_parity = head[181];
    assign beat_end = head[182];

    assign busy = (|pending) | stage1[16] | stage2[16] | stage3[16] | (count != 3'd0);

endmodule
