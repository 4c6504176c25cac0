module error_map (
    input         clk,
    input         rst_n,
    input         clear,
    input         cmp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0] cmp_line,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [8:0]  cmp_beat,
    input  [15:0] cmp_mask,
    input         cmp_parity,
    input         pair_status_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [10:0] pair_status_index,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [15:0] pair_status,
    input  [11:0] pair_break,
    input         pair_end_valid,
    input  [10:0] pair_end_index,
    input         pair_end_abandoned,
    input  [11:0] pair_end_break,
    input         rd_req,
    input  [11:0] rd_addr,
    output        rd_ack,
    output [31:0] rd_data
);

    localparam [9:0] LAST_ADDRESS = 10'd539;

    // input registers
    reg         beat_valid;
    reg         beat_slot;
    reg         beat_odd;
    reg  [8:0]  beat_number;
    reg  [15:0] beat_mask;
    reg         beat_parity;
    reg         status_valid;
    reg         status_slot;
    reg  [15:0] status_bits;
    reg  [11:0] break_bits;
    reg         end_valid;
    reg  [10:0] end_pair;
    reg         end_abandoned;
    reg  [11:0] end_break;
    reg         read_valid;
    reg  [11:0] read_addr;
    reg         clear_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_slot <= 1'b0;
            beat_odd <= 1'b0;
            beat_number <= 9'd0;
            beat_mask <= 16'd0;
            beat_parity <= 1'b0;
            status_valid <= 1'b0;
            status_slot <= 1'b0;
            status_bits <= 16'd0;
            break_bits <= 12'd0;
            end_valid <= 1'b0;
            end_pair <= 11'd0;
            end_abandoned <= 1'b0;
            end_break <= 12'd0;
            read_valid <= 1'b0;
            read_addr <= 12'd0;
            clear_start <= 1'b0;
        end else begin
            beat_valid <= cmp_valid;
            beat_slot <= cmp_line[1];
            beat_odd <= cmp_line[0];
            beat_number <= cmp_beat;
            beat_mask <= cmp_mask;
            beat_parity <= cmp_parity;
            status_valid <= pair_status_valid;
            status_slot <= pair_status_index[0];
            status_bits <= pair_status;
            break_bits <= pair_break;
            end_valid <= pair_end_valid;
            end_pair <= pair_end_index;
            end_abandoned <= pair_end_abandoned;
            end_break <= pair_end_break;
            read_valid <= rd_req;
            read_addr <= rd_addr;
            clear_start <= clear;
        end
    end

    // beat summary
    reg [4:0] beat_count;
    reg [3:0] first_lane;
    integer   lane;

    always @* begin
        beat_count = 5'd0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            beat_count = beat_count + {4'd0, beat_mask[lane]};
        end
    end

    always @* begin
        first_lane = 4'd0;
        for (lane = 15; lane >= 0; lane = lane - 1) begin
            if (beat_mask[lane]) begin
                first_lane = lane[3:0];
            end
        end
    end

    wire beat_mismatch = |beat_mask;

    // pair end, delayed one cycle so that a beat taken with it is counted
    reg         close_valid;
    reg  [10:0] close_pair;
    reg         close_abandoned;
    reg  [11:0] close_break;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
            close_pair <= 11'd0;
            close_abandoned <= 1'b0;
            close_break <= 12'd0;
        end else begin
            close_valid <= end_valid;
            close_pair <= end_pair;
            close_abandoned <= end_abandoned;
            close_break <= end_break;
        end
    end


    // per-pair accumulators, slot p mod 2
    wire [2*14-1:0] slot_count;
    wire [2*13-1:0] slot_sample;
    wire [1:0]      slot_odd;
    wire [1:0]      slot_parity;
    wire [2*16-1:0] slot_status;
    wire [2*12-1:0] slot_break;

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            localparam SLOT_ID = slot;
            reg  [13:0] count;
            reg         found;
            reg  [12:0] sample;
            reg         odd;
            reg         parity;
            reg  [15:0] status;
            reg  [11:0] broke;
            wire fresh = clear_start | (close_valid & (close_pair[0] == SLOT_ID[0]));
            wire beat_here = beat_valid & (beat_slot == SLOT_ID[0]) & ~clear_start;
            wire status_here = status_valid & (status_slot == SLOT_ID[0]) & ~clear_start;
            wire [13:0] count_base = fresh ? 14'd0 : count;
            wire found_base = fresh ? 1'b0 : found;
            wire [12:0] sample_base = fresh ? 13'h1fff : sample;
            wire odd_base = fresh ? 1'b0 : odd;
            wire parity_base = fresh ? 1'b0 : parity;
            wire [15:0] status_base = fresh ? 16'd0 : status;
            wire [11:0] break_base = fresh ? 12'd0 : broke;
            wire take_first = beat_here & beat_mismatch & ~found_base;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 14'd0;
                    parity <= 1'b0;
                end else if (beat_here) begin
                    count <= count_base + {9'd0, beat_count};
                    parity <= parity_base | beat_parity;
                end else begin
                    count <= count_base;
                    parity <= parity_base;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    found <= 1'b0;
                    sample <= 13'h1fff;
                    odd <= 1'b0;
                end else if (take_first) begin
                    found <= 1'b1;
                    sample <= {beat_number, first_lane};
                    odd <= beat_odd;
                end else begin
                    found <= found_base;
                    sample <= sample_base;
                    odd <= odd_base;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    status <= 16'd0;
                    broke <= 12'd0;
                end else if (status_here) begin
                    status <= status_base | status_bits;
                    broke <= break_base | break_bits;
                end else begin
                    status <= status_base;
                    broke <= break_base;
                end
            end

            assign slot_count[slot*14 +: 14] = count;
            assign slot_sample[slot*13 +: 13] = sample;
            assign slot_odd[slot] = odd;
            assign slot_parity[slot] = parity;
            assign slot_status[slot*16 +: 16] = status;
            assign slot_break[slot*12 +: 12] = broke;
        end
    endgenerate

    // record of the closing pair
    wire        close_slot = close_pair[0];
    wire [15:0] status_word = close_slot ? slot_status[31:16] : slot_status[15:0];
    wire [11:0] break_word = close_break | (close_slot ? slot_break[23:12] : slot_break[11:0]);
    wire [63:0] record;

    assign record[13:0] = close_slot ? slot_count[27:14] : slot_count[13:0];
    assign record[26:14] = close_slot ? slot_sample[25:13] : slot_sample[12:0];
    assign record[27] = slot_odd[close_slot];
    assign record[28] = status_word[0];
    assign record[29] = status_word[1];
    assign record[30] = status_word[4];
    assign record[31] = status_word[5];
    assign record[32] = status_word[8];
    assign record[33] = status_word[9];
    assign record[34] = status_word[12];
    assign record[35] = status_word[13];
    assign record[36] = status_word[2];
    assign record[37] = status_word[6];
    assign record[38] = status_word[10];
    assign record[39] = status_word[14];
    assign record[43:40] = break_word[3:0];
    assign record[44] = close_abandoned;
    assign record[45] = slot_parity[close_slot];
    assign record[46] = 1'b1;
    assign record[54:47] = break_word[11:4];
    assign record[63:55] = 9'd0;

    // clear sequence and pending read
    reg         clearing;
    reg  [9:0]  clear_address;
    reg         read_waiting;
    reg  [11:0] read_target;

    // macro arbitration: record write, then clear, then read
    wire read_to_odd = read_target[1];
    wire write_even = close_valid & ~close_pair[0];
    wire write_odd = close_valid & close_pair[0];
    wire clear_step = clearing & ~close_valid;
    wire read_zero = read_waiting & clearing;
    wire read_even = read_waiting & ~clearing & ~read_to_odd & ~write_even;
    wire read_odd = read_waiting & ~clearing & read_to_odd & ~write_odd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b0;
            clear_address <= 10'd0;
        end else if (clear_start) begin
            clearing <= 1'b1;
            clear_address <= 10'd0;
        end else if (clear_step) begin
            clearing <= (clear_address != LAST_ADDRESS);
            clear_address <= clear_address + 10'd1;
        end
    end

    // a read taken with a pair end reaches the macros together with its record write, which goes first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_waiting <= 1'b0;
            read_target <= 12'd0;
        end else if (read_valid) begin
            read_waiting <= 1'b1;
            read_target <= read_addr;
        end else if (read_zero | read_even | read_odd) begin
            read_waiting <= 1'b0;
        end
    end

    // macro input registers
    reg         even_enable;
    reg         even_write;
    reg  [9:0]  even_address;
    reg  [63:0] even_data;
    reg         odd_enable;
    reg         odd_write;
    reg  [9:0]  odd_address;
    reg  [63:0] odd_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_enable <= 1'b0;
            even_write <= 1'b0;
            even_address <= 10'd0;
            even_data <= 64'd0;
        end else if (write_even) begin
            even_enable <= 1'b1;
            even_write <= 1'b1;
            even_address <= close_pair[10:1];
            even_data <= record;
        end else if (clear_step) begin
            even_enable <= 1'b1;
            even_write <= 1'b1;
            even_address <= clear_address;
            even_data <= 64'd0;
        end else if (read_even) begin
            even_enable <= 1'b1;
            even_write <= 1'b0;
            even_address <= read_target[11:2];
        end else begin
            even_enable <= 1'b0;
            even_write <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_enable <= 1'b0;
            odd_write <= 1'b0;
            odd_address <= 10'd0;
            odd_data <= 64'd0;
        end else if (write_odd) begin
            odd_enable <= 1'b1;
            odd_write <= 1'b1;
            odd_address <= close_pair[10:1];
            odd_data <= record;
        end else if (clear_step) begin
            odd_enable <= 1'b1;
            odd_write <= 1'b1;
            odd_address <= clear_address;
            odd_data <= 64'd0;
        end else if (read_odd) begin
            odd_enable <= 1'b1;
            odd_write <= 1'b0;
            odd_address <= read_target[11:2];
        end else begin
            odd_enable <= 1'b0;
            odd_write <= 1'b0;
        end
    end

    wire [63:0] even_out;
    wire [63:0] odd_out;

    sram_1p_1024x64 u_em0 (
        .clk     (clk),
        .en      (even_enable),
        .wr      (even_write),
        .addr    (even_address),
        .wr_data (even_data),
        .rd_data (even_out)
    );

    sram_1p_1024x64 u_em1 (
        .clk     (clk),
        .en      (odd_enable),
        .wr      (odd_write),
        .addr    (odd_address),
        .wr_data (odd_data),
        .rd_data (odd_out)
    );

    // read return
    // DOUT is registered every cycle without an enable, because the 7.4 ns access leaves no room for logic
    reg  [63:0] even_capture;
    reg  [63:0] odd_capture;
    reg  [2:0]  read_stage;
    reg  [1:0]  read_select;
    reg         ack;
    reg  [31:0] data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_capture <= 64'd0;
            odd_capture <= 64'd0;
        end else begin
            even_capture <= even_out;
            odd_capture <= odd_out;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage <= 3'd0;
            read_select <= 2'd0;
        end else begin
            read_stage <= {read_stage[1:0], read_even | read_odd};
            if (read_even | read_odd) begin
                read_select <= {read_to_odd, read_target[0]};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
            data <= 32'd0;
        end else if (read_zero) begin
            ack <= 1'b1;
            data <= 32'd0;
        end else if (read_stage[2]) begin
            ack <= 1'b1;
            case (read_select)
                2'b00: data <= even_capture[31:0];
                2'b01: data <= even_capture[63:32];
                2'b10: data <= odd_capture[31:0];
                default: data <= odd_capture[63:32];
            endcase
        end else begin
            ack <= 1'b0;
        end
    end

    assign rd_ack = ack;
    assign rd_data = data;

endmodule
