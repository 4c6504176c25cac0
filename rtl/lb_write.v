module lb_write (
    input              clk,
    input              rst_n,
    input              run_start,

    // popped entries, links 3 to 0, taken in the cycle after the pop
    input      [159:0] entry_data,
    input              take_valid,
    input              take_first,
    input              take_last,
    input      [10:0]  take_pair,

    // line buffer write ports, slice k to macro k
    output reg [9:0]   wr_en,
    output reg [99:0]  wr_addr,
    output reg [319:0] wr_data,

    // to lb_read
    output reg         start_valid,
    output reg         start_bank,
    output reg         ready_valid,
    output reg         ready_bank,
    output reg [10:0]  ready_index,
    output             busy
);

    reg [159:0] entry;
    reg         entry_valid;
    reg         entry_first;
    reg         entry_last;
    reg [10:0]  entry_pair;

    always @(posedge clk) begin
        entry <= entry_data;
        entry_pair <= take_pair;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_first <= 1'b0;
            entry_last <= 1'b0;
        end else begin
            entry_valid <= take_valid;
            entry_first <= take_first;
            entry_last <= take_last;
        end
    end

    // packing position: phase = pop mod 3, word w = 10 row + column
    reg [1:0]  phase;
    reg [3:0]  column;
    reg [7:0]  row;
    reg [39:0] rest;
    reg        bank;
    reg        next_bank;

    wire [1:0] cur_phase = entry_first ? 2'd0 : phase;
    wire [3:0] cur_column = entry_first ? 4'd0 : column;
    wire [7:0] cur_row = entry_first ? 8'd0 : row;
    wire       cur_bank = entry_first ? next_bank : bank;
    wire [7:0] next_row = cur_row + 8'd1;
    wire       three_words = cur_phase != 2'd0;

    // words of both picture lines, line 0 from links 0 and 1, line 1 from links 2 and 3
    wire [191:0] words;
    genvar line;
    genvar slot;
    generate
        for (line = 0; line < 2; line = line + 1) begin : g_line
            // leftover samples sit just below the new ones, so each word is a window of the stream
            wire [109:0] stream = {10'd0, entry[line*80 +: 80], rest[line*20 +: 20]};
            wire [89:0]  window = (cur_phase == 2'd1) ? stream[89:0] : ((cur_phase == 2'd2) ? stream[99:10] : stream[109:20]);
            for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
                wire [29:0] samples = window[slot*30 +: 30];
                assign words[(line*3 + slot)*32 +: 32] = {^samples[29:15], ^samples[14:0], samples};
            end
        end
    endgenerate

    wire [9:0] column_hot;
    genvar macro;
    generate
        for (macro = 0; macro < 10; macro = macro + 1) begin : g_hot
            assign column_hot[macro] = cur_column == macro;
        end
    endgenerate

    wire [2:0] slot_used = {three_words, 2'b11};

    // word w of the odd or even line lands in macro (w + 5 odd) mod 10, row floor(w / 10)
    wire [9:0]   en_next;
    wire [99:0]  addr_next;
    wire [319:0] data_next;
    generate
        for (macro = 0; macro < 10; macro = macro + 1) begin : g_macro
            wire [5:0] hit;
            wire [5:0] carry;
            wire [191:0] chosen;
            for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
                localparam integer EVEN_COLUMN = (macro - slot + 10) % 10;
                localparam integer ODD_COLUMN = (macro - slot + 15) % 10;
                assign hit[slot] = column_hot[EVEN_COLUMN] & slot_used[slot];
                assign hit[3 + slot] = column_hot[ODD_COLUMN] & slot_used[slot];
                assign carry[slot] = hit[slot] & (EVEN_COLUMN + slot >= 10);
                assign carry[3 + slot] = hit[3 + slot] & (ODD_COLUMN + slot >= 10);
            end
            for (slot = 0; slot < 6; slot = slot + 1) begin : g_pick
                assign chosen[slot*32 +: 32] = {32{hit[slot]}} & words[slot*32 +: 32];
            end
            wire odd_line = |hit[5:3];
            assign en_next[macro] = entry_valid & (|hit);
            assign addr_next[macro*10 +: 10] = {cur_bank, odd_line, (|carry) ? next_row : cur_row};
            assign data_next[macro*32 +: 32] = chosen[31:0] | chosen[63:32] | chosen[95:64] | chosen[127:96] | chosen[159:128] | chosen[191:160];
        end
    endgenerate

    always @(posedge clk) begin
        wr_addr <= addr_next;
        wr_data <= data_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 10'd0;
        end else begin
            wr_en <= en_next;
        end
    end

    // advance by two or three words
    wire [3:0] column_sum = cur_column + (three_words ? 4'd3 : 4'd2);
    wire       column_wrap = column_sum > 4'd9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
            column <= 4'd0;
            row <= 8'd0;
        end else if (entry_valid) begin
            phase <= (cur_phase == 2'd2) ? 2'd0 : cur_phase + 2'd1;
            column <= column_wrap ? column_sum - 4'd10 : column_sum;
            row <= column_wrap ? next_row : cur_row;
        end
    end

    always @(posedge clk) begin
        if (entry_valid) begin
            rest <= {entry[159:140], entry[79:60]};
        end
    end

    // every released pair takes the other bank, aborted ones included
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank <= 1'b0;
            next_bank <= 1'b0;
            start_valid <= 1'b0;
            start_bank <= 1'b0;
            ready_valid <= 1'b0;
            ready_bank <= 1'b0;
            ready_index <= 11'd0;
        end else begin
            start_valid <= entry_first;
            start_bank <= cur_bank;
            // reading may start once the last sample entry is written
            ready_valid <= entry_last;
            ready_bank <= bank;
            ready_index <= entry_pair;
            if (run_start) begin
                next_bank <= 1'b0;
            end else if (entry_first) begin
                bank <= next_bank;
                next_bank <= ~next_bank;
            end
        end
    end

    assign busy = entry_valid | (|wr_en) | ready_valid;

endmodule
