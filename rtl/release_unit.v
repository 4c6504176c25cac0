module release_unit (
    input              clk,
    input              rst_n,
    input              run,
    input              run_start,

    // partition heads, registered in the partitions
    input      [3:0]   buf_valid,
    input      [3:0]   buf_sol,
    input      [3:0]   buf_status,
    input      [43:0]  buf_line,
    input      [15:0]  buf_result,
    input      [15:0]  buf_count,
    input      [3:0]   buf_high,
    input      [3:0]   buf_reset,
    input      [3:0]   buf_mark,
    output     [3:0]   buf_pop,
    output     [3:0]   buf_flush,

    // entry taken this cycle, to lb_write
    output             take_valid,
    output             take_first,
    output             take_last,
    output     [10:0]  take_pair,

    // line pair events
    output reg         pair_status_valid,
    output reg [10:0]  pair_status_index,
    output reg [15:0]  pair_status,
    output reg [11:0]  pair_break,
    output reg         abort_valid,
    output reg         late_abort_valid,
    output reg [10:0]  abort_index,
    output reg [11:0]  abort_break,

    // counters and status
    output reg [3:0]   ev_flush,
    output reg         ev_high_water,
    output reg         ev_abort,
    output             rel_acquired,
    output     [10:0]  rel_expected,
    output reg [3:0]   rel_rate,
    output reg [11:0]  skew_last,
    output reg [11:0]  skew_max,

    // drain after a stop
    input              datapath_busy,
    output             core_busy
);

    localparam [1:0] ACQUIRE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] POP = 2'd2;
    localparam [1:0] LAST = 2'd3;

    localparam [10:0] FIRST_LINE = 11'd42;
    localparam [10:0] FINAL_LINE = 11'd1121;
    localparam [9:0] LAST_SAMPLE_POP = 10'd959;
    localparam [9:0] STATUS_POP = 10'd960;

    reg [1:0]  state;
    reg [10:0] expected;
    reg [9:0]  pops;
    reg        pop_prev;
    reg        check_first;
    reg        check_last;
    reg        check_status;
    reg        handed;
    reg [3:0]  flush_prev;
    reg [3:0]  planned;
    reg [4:0]  waited;

    // heads with no pop or flush in flight
    wire [3:0] settled = ~flush_prev & {4{~pop_prev}} & ~planned;
    wire [3:0] live = buf_valid & ~buf_reset;
    wire [3:0] present = live & settled;
    wire [3:0] ready = present & buf_sol;
    wire [3:0] stray = present & ~buf_sol;

    wire [10:0] line0 = buf_line[10:0];
    wire [10:0] line1 = buf_line[21:11];
    wire [10:0] line2 = buf_line[32:22];
    wire [10:0] line3 = buf_line[43:33];

    wire [3:0] on_expected;
    assign on_expected[0] = line0 == expected;
    assign on_expected[1] = line1 == expected;
    assign on_expected[2] = line2 == expected;
    assign on_expected[3] = line3 == expected;

    wire [3:0] matching = ready & on_expected;
    wire [3:0] differing = ready & ~on_expected;

    // acquisition on three heads that agree
    wire same01 = line0 == line1;
    wire same02 = line0 == line2;
    wire same03 = line0 == line3;
    wire same12 = line1 == line2;
    wire same13 = line1 == line3;

    wire agree012 = ready[0] & ready[1] & ready[2] & same01 & same02;
    wire agree013 = ready[0] & ready[1] & ready[3] & same01 & same03;
    wire agree023 = ready[0] & ready[2] & ready[3] & same02 & same03;
    wire agree123 = ready[1] & ready[2] & ready[3] & same12 & same13;
    wire agree_with0 = agree012 | agree013 | agree023;
    wire agree = agree_with0 | agree123;
    wire [10:0] agreed_line = agree_with0 ? line0 : line1;

    // the source jumped when three heads agree on another line
    wire jump012 = differing[0] & differing[1] & differing[2] & same01 & same02;
    wire jump013 = differing[0] & differing[1] & differing[3] & same01 & same03;
    wire jump023 = differing[0] & differing[2] & differing[3] & same02 & same03;
    wire jump123 = differing[1] & differing[2] & differing[3] & same12 & same13;
    wire jump_with0 = jump012 | jump013 | jump023;
    wire jump = jump_with0 | jump123;
    wire [10:0] jump_line = jump_with0 ? line0 : line1;

    // a pop must leave at least one entry that the partition has not yet counted out
    wire [3:0] count_ok;
    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_count
            wire [3:0] count = buf_count[link*4 +: 4];
            assign count_ok[link] = pop_prev ? (count > 4'd1) : (count != 4'd0);
        end
    endgenerate

    // tag check of the entry popped in the previous cycle
    wire [3:0] sample_bad = buf_sol | buf_status;
    wire [3:0] first_bad = ~buf_sol | buf_status;
    wire [3:0] status_bad = buf_sol | ~buf_status;
    wire [3:0] tag_bad = check_first ? first_bad : (check_status ? status_bad : sample_bad);
    wire [3:0] entry_bad = ~buf_valid | tag_bad;

    wire waiting = (state == ACQUIRE) | (state == WAIT);
    wire in_line = (state == POP) | (state == LAST);
    // A buffer refills its head a few cycles after the core clock resumes, so a high
    // buffer aborts the pair only once the pops have waited 16 cycles for an entry.
    wire stalled = (state == POP) & (|buf_high) & waited[4];
    wire violation = in_line & ((pop_prev & (|entry_bad)) | (|buf_reset) | stalled);
    wire stopped_line = in_line & ~run;
    wire abort = violation | stopped_line;

    // links named in an aborted pair's record, and the kind of each break
    localparam [1:0] OUT_OF_PLACE = 2'd0;
    localparam [1:0] TRUNCATED = 2'd1;
    localparam [1:0] ENDED_EARLY = 2'd2;
    localparam [1:0] WAS_RESET = 2'd3;

    wire in_sample_pops = ~check_first & ~check_status;
    wire [3:0] entry_broke = {4{in_line & pop_prev}} & entry_bad;
    wire [3:0] stall_broke = {4{stalled}} & ~count_ok;
    wire [3:0] early_status = buf_valid & buf_status & {4{in_sample_pops}};
    wire [3:0] early_start = buf_valid & buf_sol & {4{in_sample_pops}};
    wire [3:0] broke = {4{run}} & ((in_line ? buf_reset : 4'd0) | entry_broke | stall_broke);

    reg [7:0] break_kind;
    integer k;
    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            if (buf_reset[k])
                break_kind[2*k +: 2] = WAS_RESET;
            else if (entry_broke[k] & early_status[k] & buf_result[4*k+3])
                break_kind[2*k +: 2] = TRUNCATED;
            else if (entry_broke[k] & (early_status[k] | early_start[k]))
                break_kind[2*k +: 2] = ENDED_EARLY;
            else if (entry_broke[k])
                break_kind[2*k +: 2] = OUT_OF_PLACE;
            else
                break_kind[2*k +: 2] = ENDED_EARLY;
        end
    end

    wire [7:0] broke_pairs = {{2{broke[3]}}, {2{broke[2]}}, {2{broke[1]}}, {2{broke[0]}}};
    wire [11:0] break_word = {break_kind & broke_pairs, broke};

    // in order: release, acquisition or jump, line mismatch, high water.
    // A mismatching head waits unless another head is on the expected line, because the heads
    // of a source that jumped arrive in different cycles.
    wire release_go = run & (state == WAIT) & (&matching) & (&count_ok);
    wire pop_go = run & (state == POP) & ~abort & (&count_ok);
    wire acquire_go = run & (state == ACQUIRE) & agree;
    wire jump_go = run & (state == WAIT) & ~release_go & jump;
    wire mismatch_flush = run & (state == WAIT) & ~release_go & ~jump & (|differing) & (|matching);
    wire high_water = run & waiting & ~release_go & ~acquire_go & ~jump_go & ~mismatch_flush & (|buf_high) & (|ready);

    // mismatch and high-water flushes are decided here and issued in the next cycle, while the
    // head cannot change, which keeps the vote off the combinational path to the partitions
    wire [3:0] plan = (high_water ? ready : 4'd0) | (mismatch_flush ? differing : 4'd0);

    wire [3:0] run_flush = waiting ? (stray | (planned & live)) : 4'd0;
    wire [3:0] stop_flush = waiting ? present : 4'd0;

    assign buf_pop = {4{release_go | pop_go}};
    // An abort flushes nothing itself. The rest of the line goes as stray heads, so a line start
    // already at the head is kept.
    assign buf_flush = run ? run_flush : stop_flush;

    assign take_valid = pop_prev & ~check_status & ~abort;
    assign take_first = check_first;
    assign take_last = take_valid & check_last;

    assign rel_acquired = state != ACQUIRE;
    assign rel_expected = expected;

    wire [10:0] next_line = (expected == FINAL_LINE) ? FIRST_LINE : expected + 11'd1;
    wire [10:0] pair_of_line = expected - FIRST_LINE;

    assign take_pair = pair_of_line;

    // release state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ACQUIRE;
            expected <= 11'd0;
            pops <= 10'd0;
            pop_prev <= 1'b0;
            check_first <= 1'b0;
            check_last <= 1'b0;
            check_status <= 1'b0;
            handed <= 1'b0;
            flush_prev <= 4'd0;
            planned <= 4'd0;
            waited <= 5'd0;
        end else begin
            planned <= plan;
            if ((state != POP) | pop_go)
                waited <= 5'd0;
            else if (~waited[4])
                waited <= waited + 5'd1;
            pop_prev <= release_go | pop_go;
            check_first <= release_go;
            check_last <= pop_go & (pops == LAST_SAMPLE_POP);
            check_status <= pop_go & (pops == STATUS_POP);
            flush_prev <= buf_flush;
            if (release_go) begin
                handed <= 1'b0;
            end else if (take_last) begin
                handed <= 1'b1;
            end
            if (run_start) begin
                state <= ACQUIRE;
            end else begin
                case (state)
                    ACQUIRE: begin
                        if (acquire_go) begin
                            state <= WAIT;
                            expected <= agreed_line;
                        end
                    end
                    WAIT: begin
                        if (~run | high_water) begin
                            state <= ACQUIRE;
                        end else if (release_go) begin
                            state <= POP;
                            pops <= 10'd1;
                        end else if (jump_go) begin
                            expected <= jump_line;
                        end
                    end
                    POP: begin
                        if (abort) begin
                            state <= ACQUIRE;
                        end else if (pop_go) begin
                            pops <= pops + 10'd1;
                            if (pops == STATUS_POP) begin
                                state <= LAST;
                            end
                        end
                    end
                    default: begin
                        if (abort) begin
                            state <= ACQUIRE;
                        end else begin
                            state <= WAIT;
                            expected <= next_line;
                        end
                    end
                endcase
            end
        end
    end

    // pair events and counter pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_status_valid <= 1'b0;
            pair_status_index <= 11'd0;
            pair_status <= 16'd0;
            pair_break <= 12'd0;
            abort_valid <= 1'b0;
            late_abort_valid <= 1'b0;
            abort_index <= 11'd0;
            abort_break <= 12'd0;
            ev_flush <= 4'd0;
            ev_high_water <= 1'b0;
            ev_abort <= 1'b0;
        end else begin
            // A pair aborted after its last sample entry is with lb_read already and ends
            // there, so its break takes the status path, as its status entries would have.
            pair_status_valid <= ((state == LAST) & ~abort) | (violation & run & handed);
            pair_status_index <= pair_of_line;
            pair_status <= ((state == LAST) & ~abort) ? buf_result : 16'd0;
            pair_break <= (violation & run & handed) ? break_word : 12'd0;
            abort_valid <= abort & ~handed;
            late_abort_valid <= violation & run & handed;
            abort_index <= pair_of_line;
            abort_break <= (violation & run & ~handed) ? break_word : 12'd0;
            ev_flush <= mismatch_flush ? differing : 4'd0;
            ev_high_water <= high_water;
            ev_abort <= violation & run;
        end
    end

    // age of each link's last written line start
    reg [47:0] age;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_age
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    age[link*12 +: 12] <= 12'hfff;
                end else if (buf_mark[link]) begin
                    age[link*12 +: 12] <= 12'd0;
                end else if (age[link*12 +: 12] != 12'hfff) begin
                    age[link*12 +: 12] <= age[link*12 +: 12] + 12'd1;
                end
            end
        end
    endgenerate

    // spread of the four line starts, three stages after the release
    wire [11:0] age0 = age[11:0];
    wire [11:0] age1 = age[23:12];
    wire [11:0] age2 = age[35:24];
    wire [11:0] age3 = age[47:36];

    reg        measure1;
    reg        measure2;
    reg        measure3;
    reg        measure4;
    reg [11:0] high01;
    reg [11:0] low01;
    reg [11:0] high23;
    reg [11:0] low23;
    reg [11:0] oldest;
    reg [11:0] newest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measure1 <= 1'b0;
            measure2 <= 1'b0;
            measure3 <= 1'b0;
            measure4 <= 1'b0;
        end else begin
            measure1 <= release_go;
            measure2 <= measure1;
            measure3 <= measure2;
            measure4 <= measure3;
        end
    end

    always @(posedge clk) begin
        if (measure1) begin
            high01 <= (age0 > age1) ? age0 : age1;
            low01 <= (age0 > age1) ? age1 : age0;
            high23 <= (age2 > age3) ? age2 : age3;
            low23 <= (age2 > age3) ? age3 : age2;
        end
        if (measure2) begin
            oldest <= (high01 > high23) ? high01 : high23;
            newest <= (low01 > low23) ? low23 : low01;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skew_last <= 12'd0;
            skew_max <= 12'd0;
        end else if (run_start) begin
            skew_last <= 12'd0;
            skew_max <= 12'd0;
        end else begin
            if (measure3) begin
                skew_last <= oldest - newest;
            end
            if (measure4 & (skew_last > skew_max)) begin
                skew_max <= skew_last;
            end
        end
    end

    // line period of each link over 8 line starts
    wire [55:0] period;
    wire [3:0]  measured;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_rate
            reg [10:0] interval;
            reg        overflow;
            reg [2:0]  lines;
            reg [13:0] sum;
            reg [13:0] result;
            reg        valid;
            wire [13:0] total = sum + {3'd0, interval};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    interval <= 11'd1;
                    overflow <= 1'b1;
                    lines <= 3'd0;
                    sum <= 14'd0;
                    result <= 14'd0;
                    valid <= 1'b0;
                end else if (run_start) begin
                    overflow <= 1'b1;
                    valid <= 1'b0;
                end else if (buf_mark[link]) begin
                    interval <= 11'd1;
                    overflow <= 1'b0;
                    if (overflow) begin
                        lines <= 3'd0;
                        sum <= 14'd0;
                    end else if (lines == 3'd7) begin
                        lines <= 3'd0;
                        sum <= 14'd0;
                        result <= total;
                        valid <= 1'b1;
                    end else begin
                        lines <= lines + 3'd1;
                        sum <= total;
                    end
                end else if (interval == 11'h7ff) begin
                    overflow <= 1'b1;
                end else begin
                    interval <= interval + 11'd1;
                end
            end

            assign period[link*14 +: 14] = result;
            assign measured[link] = valid;
        end
    endgenerate

    // pairs of links whose periods differ by more than 6 cycles
    reg [5:0] apart;
    wire [5:0] apart_next;
    genvar other;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_pair
            for (other = link + 1; other < 4; other = other + 1) begin : g_other
                localparam integer INDEX = (link == 0) ? other - 1 : link + other;
                wire [14:0] difference = {1'b0, period[link*14 +: 14]} - {1'b0, period[other*14 +: 14]};
                wire [14:0] magnitude = difference[14] ? -difference : difference;
                assign apart_next[INDEX] = measured[link] & measured[other] & (magnitude > 15'd6);
            end
        end
    endgenerate

    // apart bits: 0 = 01, 1 = 02, 2 = 03, 3 = 12, 4 = 13, 5 = 23
    wire [3:0] odd_one_out;
    assign odd_one_out[0] = (apart[0] & apart[1]) | (apart[0] & apart[2]) | (apart[1] & apart[2]);
    assign odd_one_out[1] = (apart[0] & apart[3]) | (apart[0] & apart[4]) | (apart[3] & apart[4]);
    assign odd_one_out[2] = (apart[1] & apart[3]) | (apart[1] & apart[5]) | (apart[3] & apart[5]);
    assign odd_one_out[3] = (apart[2] & apart[4]) | (apart[2] & apart[5]) | (apart[4] & apart[5]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apart <= 6'd0;
            rel_rate <= 4'd0;
        end else begin
            apart <= apart_next;
            rel_rate <= odd_one_out;
        end
    end

    // core clock may stop once the buffers stay empty and the data path is idle
    wire [3:0] queue_empty;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_empty
            assign queue_empty[link] = ~buf_valid[link] & (buf_count[link*4 +: 4] == 4'd0);
        end
    endgenerate

    wire quiet = ~run & (&queue_empty) & (state == ACQUIRE) & ~pop_prev & ~(|flush_prev) & ~datapath_busy;
    reg [4:0] quiet_cycles;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_cycles <= 5'd16;
        end else if (~quiet) begin
            quiet_cycles <= 5'd0;
        end else if (quiet_cycles != 5'd16) begin
            quiet_cycles <= quiet_cycles + 5'd1;
        end
    end

    assign core_busy = run | (quiet_cycles != 5'd16);

endmodule
