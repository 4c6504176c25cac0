module error_map (
    input         clk,
    input         rst_n,
    input         clear,
    input         cmp_valid,
    input  [11:0] cmp_line,
    input  [8:0]  cmp_beat,
    input  [15:0] cmp_mask,
    input         cmp_parity,
    input         pair_status_valid,
    input  [10:0] pair_status_index,
    input  [15:0] pair_status,
    input  [11:0] pair_break,
    input         pair_status_abort,
    input         pair_start,
    input         pair_end_valid,
    input  [10:0] pair_end_index,
    input         pair_end_abandoned,
    input  [11:0] pair_end_break,
    input         rd_req,
    input  [11:0] rd_addr,
    output        rd_ack,
    output [31:0] rd_data,
    output        busy
);

    localparam [9:0] LAST_ADDRESS = 10'd539;

    // input registers
    reg         beat_valid;
    reg  [10:0] beat_pair;
    reg         beat_odd;
    reg  [8:0]  beat_number;
    reg  [15:0] beat_mask;
    reg         beat_parity;
    reg         status_valid;
    reg  [10:0] status_pair;
    reg  [15:0] status_bits;
    reg  [11:0] break_bits;
    reg         status_abort;
    reg         start_seen;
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
            beat_pair <= 11'd0;
            beat_odd <= 1'b0;
            beat_number <= 9'd0;
            beat_mask <= 16'd0;
            beat_parity <= 1'b0;
            status_valid <= 1'b0;
            status_pair <= 11'd0;
            status_bits <= 16'd0;
            break_bits <= 12'd0;
            status_abort <= 1'b0;
            start_seen <= 1'b0;
            end_valid <= 1'b0;
            end_pair <= 11'd0;
            end_abandoned <= 1'b0;
            end_break <= 12'd0;
            read_valid <= 1'b0;
            read_addr <= 12'd0;
            clear_start <= 1'b0;
        end else begin
            beat_valid <= cmp_valid;
            beat_pair <= cmp_line[11:1];
            beat_odd <= cmp_line[0];
            beat_number <= cmp_beat;
            beat_mask <= cmp_mask;
            beat_parity <= cmp_parity;
            status_valid <= pair_status_valid;
            status_pair <= pair_status_index;
            status_bits <= pair_status;
            break_bits <= pair_break;
            status_abort <= pair_status_abort;
            start_seen <= pair_start;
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

    // beat accumulators, tagged with their pair
    // The beats that leave are in raster order and a pair closes two cycles after its last
    // beat here, so besides the pair being sent only the one before it can still be open.
    localparam integer BEAT_BITS = 30;

    reg                  current_valid;
    reg  [10:0]          current_pair;
    reg  [BEAT_BITS-1:0] current;
    reg                  previous_valid;
    reg  [10:0]          previous_pair;
    reg  [BEAT_BITS-1:0] previous;

    // fields: count, found, first mismatch, its line bit, parity
    wire [BEAT_BITS-1:0] beat_empty = {14'd0, 1'b0, 13'h1fff, 1'b0, 1'b0};
    wire close_current = close_valid & current_valid & (current_pair == close_pair);
    wire close_previous = close_valid & previous_valid & (previous_pair == close_pair);
    wire beat_take = beat_valid & ~clear_start;
    wire beat_new = beat_take & ~(current_valid & (current_pair == beat_pair));
    wire [BEAT_BITS-1:0] beat_base = beat_new ? beat_empty : current;
    wire take_first = beat_mismatch & ~beat_base[15];
    wire [BEAT_BITS-1:0] beat_sum = {
        beat_base[29:16] + {9'd0, beat_count},
        beat_base[15] | beat_mismatch,
        take_first ? {beat_number, first_lane} : beat_base[14:2],
        take_first ? beat_odd : beat_base[1],
        beat_base[0] | beat_parity
    };

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_pair <= 11'd0;
            current <= {14'd0, 1'b0, 13'h1fff, 1'b0, 1'b0};
            previous_valid <= 1'b0;
            previous_pair <= 11'd0;
            previous <= {14'd0, 1'b0, 13'h1fff, 1'b0, 1'b0};
        end else if (clear_start) begin
            current_valid <= 1'b0;
            previous_valid <= 1'b0;
        end else if (beat_new) begin
            current_valid <= 1'b1;
            current_pair <= beat_pair;
            current <= beat_sum;
            previous_valid <= current_valid & ~close_current;
            previous_pair <= current_pair;
            previous <= current;
        end else begin
            if (beat_take) begin
                current <= beat_sum;
            end else if (close_current) begin
                current_valid <= 1'b0;
            end
            if (close_previous) begin
                previous_valid <= 1'b0;
            end
        end
    end

    // status accumulators, tagged with their pair
    // A pair takes one status event, at its last pops or at a late abort. One that comes
    // before the pair closes waits here for the close. At most four pairs hold one at a time:
    // the two in the line buffer and two whose last beats are still queued in lb_read or held
    // in raster_out. One entry is left free for the event of a fifth, which cannot come
    // before one of them closes.
    localparam integer ENTRIES = 4;

    wire status_take = status_valid & ~clear_start;
    wire close_same = close_valid & (close_pair == status_pair);

    reg  [ENTRIES-1:0] entry_valid;
    reg  [10:0]        entry_pair [0:ENTRIES-1];
    reg  [15:0]        entry_status [0:ENTRIES-1];
    reg  [11:0]        entry_break [0:ENTRIES-1];
    reg  [ENTRIES-1:0] entry_abort;
    reg  [ENTRIES-1:0] entry_close;
    reg  [ENTRIES-1:0] entry_same;
    reg  [ENTRIES-1:0] entry_take;
    reg  [15:0]        closing_status;
    reg  [11:0]        closing_break;
    reg                closing_abort;
    reg                placed;
    integer            entry;
    integer            position;

    always @* begin
        closing_status = 16'd0;
        closing_break = 12'd0;
        closing_abort = 1'b0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            entry_close[entry] = close_valid & entry_valid[entry] & (entry_pair[entry] == close_pair);
            entry_same[entry] = entry_valid[entry] & (entry_pair[entry] == status_pair);
            if (entry_close[entry]) begin
                closing_status = closing_status | entry_status[entry];
                closing_break = closing_break | entry_break[entry];
                closing_abort = closing_abort | entry_abort[entry];
            end
        end
    end

    // the pair closed last, kept until the release starts another pair
    // Its status event can still come after its close (the status entries popped late, or a
    // late abort after its last beat left), and then writes its record again with the fields
    // of that event added.
    reg         closed_valid;
    reg  [10:0] closed_pair;
    // record bits 63:55 are always zero, so the kept records hold bits 54:0 only
    reg  [54:0] closed_record;
    wire        status_late = status_take & closed_valid & (closed_pair == status_pair) & ~close_same;

    // a repeated pair number, possible only under a stall of more than a frame, reuses its entry
    always @* begin
        entry_take = {ENTRIES{1'b0}};
        placed = |entry_same;
        for (position = 0; position < ENTRIES; position = position + 1) begin
            if (entry_same[position]) begin
                entry_take[position] = 1'b1;
            end else if (~placed & ~entry_valid[position]) begin
                entry_take[position] = 1'b1;
                placed = 1'b1;
            end
        end
        entry_take = entry_take & {ENTRIES{status_take & ~close_same & ~status_late}};
    end

    genvar slot;
    generate
        for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : g_entry
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_valid[slot] <= 1'b0;
                    entry_pair[slot] <= 11'd0;
                    entry_status[slot] <= 16'd0;
                    entry_break[slot] <= 12'd0;
                    entry_abort[slot] <= 1'b0;
                end else if (clear_start) begin
                    entry_valid[slot] <= 1'b0;
                end else if (entry_take[slot]) begin
                    entry_valid[slot] <= 1'b1;
                    entry_pair[slot] <= status_pair;
                    entry_status[slot] <= status_bits;
                    entry_break[slot] <= break_bits;
                    entry_abort[slot] <= status_abort;
                end else if (entry_close[slot]) begin
                    entry_valid[slot] <= 1'b0;
                end
            end
        end
    endgenerate

    // status and break fields of a record
    function [63:0] status_fields;
        input [15:0] status;
        input [11:0] break_links;
        input        aborted;
        begin
            status_fields = 64'd0;
            status_fields[28] = status[0];
            status_fields[29] = status[1];
            status_fields[30] = status[4];
            status_fields[31] = status[5];
            status_fields[32] = status[8];
            status_fields[33] = status[9];
            status_fields[34] = status[12];
            status_fields[35] = status[13];
            status_fields[36] = status[2];
            status_fields[37] = status[6];
            status_fields[38] = status[10];
            status_fields[39] = status[14];
            status_fields[43:40] = break_links[3:0];
            status_fields[44] = aborted;
            status_fields[54:47] = break_links[11:4];
        end
    endfunction

    // record of the closing pair, with a status event of the same cycle
    wire [BEAT_BITS-1:0] beat_word = close_current ? current : (close_previous ? previous : beat_empty);
    wire        same_status = status_take & close_same;
    wire [15:0] status_word = closing_status | (same_status ? status_bits : 16'd0);
    wire [11:0] break_word = close_break | closing_break | (same_status ? break_bits : 12'd0);
    wire        aborted_word = close_abandoned | closing_abort | (same_status & status_abort);
    wire [63:0] closing_fields = status_fields(status_word, break_word, aborted_word);
    wire [63:0] record = closing_fields | {17'd0, 1'b1, beat_word[0], 17'd0, beat_word[1], beat_word[14:2], beat_word[29:16]};

    // record written again for a late status event, in the next cycle without a close
    reg         rewrite_valid;
    reg  [10:0] rewrite_pair;
    reg  [54:0] rewrite_record;
    wire        rewrite_step = rewrite_valid & ~close_valid;
    wire [63:0] late_fields = status_fields(status_bits, break_bits, status_abort);
    wire [54:0] late_record = closed_record | late_fields[54:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed_valid <= 1'b0;
            closed_pair <= 11'd0;
            closed_record <= 55'd0;
            rewrite_valid <= 1'b0;
            rewrite_pair <= 11'd0;
            rewrite_record <= 55'd0;
        end else if (clear_start) begin
            closed_valid <= 1'b0;
            rewrite_valid <= 1'b0;
        end else begin
            if (close_valid) begin
                closed_valid <= 1'b1;
                closed_pair <= close_pair;
                closed_record <= record[54:0];
            end else if (status_late) begin
                closed_record <= late_record;
            end else if (start_seen) begin
                closed_valid <= 1'b0;
            end
            if (status_late) begin
                rewrite_valid <= 1'b1;
                rewrite_pair <= status_pair;
                rewrite_record <= late_record;
            end else if (rewrite_step) begin
                rewrite_valid <= 1'b0;
            end
        end
    end

    // clear sequence and pending read
    reg         clearing;
    reg  [9:0]  clear_address;
    reg         read_waiting;
    reg  [11:0] read_target;

    // macro arbitration: record write, then clear, then read
    wire        read_to_odd = read_target[1];
    wire        write_valid = close_valid | rewrite_step;
    wire [10:0] write_pair = close_valid ? close_pair : rewrite_pair;
    wire [63:0] write_record = close_valid ? record : {9'd0, rewrite_record};
    wire        write_even = write_valid & ~write_pair[0];
    wire        write_odd = write_valid & write_pair[0];
    wire        clear_step = clearing & ~write_valid;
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
    // These have no reset, so that a core reset never cuts a record write
    // short. Each takes its idle value on the first edge of the reset.
    reg         even_enable;
    reg         even_write;
    reg  [9:0]  even_address;
    reg  [63:0] even_data;
    reg         odd_enable;
    reg         odd_write;
    reg  [9:0]  odd_address;
    reg  [63:0] odd_data;

    always @(posedge clk) begin
        if (write_even) begin
            even_enable <= 1'b1;
            even_write <= 1'b1;
            even_address <= write_pair[10:1];
            even_data <= write_record;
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

    always @(posedge clk) begin
        if (write_odd) begin
            odd_enable <= 1'b1;
            odd_write <= 1'b1;
            odd_address <= write_pair[10:1];
            odd_data <= write_record;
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

    // The core gate stays open until the macros are deselected, so that a
    // core reset, which opens it between edges, finds them idle.
    assign busy = clearing | read_waiting | (|read_stage) | status_valid | end_valid | close_valid | rewrite_valid | even_enable | odd_enable;

endmodule
