module link_decoder (
    input             clk,
    input             rst_n,
    input             restart,
    input             run,
    input             locked,
    input      [39:0] group,
    output reg        entry_valid,
    output reg        entry_sol,
    output reg        entry_status,
    output reg [10:0] entry_line,
    output reg [39:0] entry_data,
    output reg        line_event,
    output reg        crc_c_event,
    output reg        crc_y_event,
    output reg [6:0]  checksum_events
);

    // words of one cycle: C, Y, C, Y
    wire [9:0] word0;
    wire [9:0] word1;
    wire [9:0] word2;
    wire [9:0] word3;

    assign word0 = group[9:0];
    assign word1 = group[19:10];
    assign word2 = group[29:20];
    assign word3 = group[39:30];

    // timing references
    reg  head_seen;
    wire head;
    wire tail;
    wire reference;
    wire eav;
    wire sav;

    assign head = (word0 == 10'h3FF) & (word1 == 10'h3FF) & (word2 == 10'h000) & (word3 == 10'h000);
    assign tail = head_seen & (word0 == 10'h000) & (word1 == 10'h000);
    assign reference = tail & locked;
    assign eav = reference & word2[6];
    assign sav = reference & ~word2[6];

    // line state
    reg        line_open;
    reg        line_write;
    reg [10:0] line_number;
    reg        line_eav;
    reg        line_crc_done;
    reg        line_crc_c;
    reg        line_crc_y;
    reg [6:0]  line_checksum;
    reg        active;
    reg [9:0]  active_count;
    reg        ln_next;
    reg        cr_next;
    reg        ln_valid;
    reg [10:0] predicted;
    reg        crc_run;
    reg        crc_check;
    reg [17:0] crc_c;
    reg [17:0] crc_y;
    reg        in_hanc;

    // prediction
    wire [10:0] ln_received;
    wire [10:0] ln_following;
    wire        write_new;

    assign ln_received = {word2[5:2], word0[8:2]};
    assign ln_following = (ln_received >= 11'd1125) ? ln_received - 11'd1124 : ln_received + 11'd1;
    assign write_new = run & ln_valid & ~word2[7] & (predicted >= 11'd42) & (predicted <= 11'd1121);

    // line crc of each stream
    wire [17:0] crc_c_next;
    wire [17:0] crc_y_next;
    wire        crc_c_bad;
    wire        crc_y_bad;

    link_crc_step u_crc_c (
        .crc_in  (crc_c),
        .data    ({word2, word0}),
        .crc_out (crc_c_next)
    );

    link_crc_step u_crc_y (
        .crc_in  (crc_y),
        .data    ({word3, word1}),
        .crc_out (crc_y_next)
    );

    assign crc_c_bad = ({word2, word0} != {~crc_c[17], crc_c[17:9], ~crc_c[8], crc_c[8:0]});
    assign crc_y_bad = ({word3, word1} != {~crc_y[17], crc_y[17:9], ~crc_y[8], crc_y[8:0]});

    // ancillary checksums
    // The checkers run one cycle behind, so the SAV that ends the ancillary
    // space is known before its first words would be taken as packet words.
    reg  [39:0] anc_group;
    reg         anc_hanc;
    wire        anc_enable;
    wire        anc_error_c;
    wire        anc_error_y;
    wire        anc_open_c;
    wire        anc_open_y;
    wire [6:0]  checksum_total;

    assign anc_enable = anc_hanc & locked & ~tail;

    link_anc_check u_anc_c (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (anc_enable),
        .word_first  (anc_group[9:0]),
        .word_second (anc_group[29:20]),
        .error       (anc_error_c),
        .open        (anc_open_c)
    );

    link_anc_check u_anc_y (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (anc_enable),
        .word_first  (anc_group[19:10]),
        .word_second (anc_group[39:30]),
        .error       (anc_error_y),
        .open        (anc_open_y)
    );

    // a packet still open at the SAV counts as one checksum error
    assign checksum_total = line_checksum + {6'd0, anc_open_c} + {6'd0, anc_open_y};

    // reference history
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_seen <= 1'b0;
            anc_group <= 40'd0;
            anc_hanc <= 1'b0;
        end else begin
            head_seen <= head;
            anc_group <= group;
            anc_hanc <= in_hanc & locked & ~reference & ~restart;
        end
    end

    // decode
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_open <= 1'b0;
            line_write <= 1'b0;
            line_number <= 11'd0;
            line_eav <= 1'b0;
            line_crc_done <= 1'b0;
            line_crc_c <= 1'b0;
            line_crc_y <= 1'b0;
            line_checksum <= 7'd0;
            active <= 1'b0;
            active_count <= 10'd0;
            ln_next <= 1'b0;
            cr_next <= 1'b0;
            ln_valid <= 1'b0;
            predicted <= 11'd0;
            crc_run <= 1'b0;
            crc_check <= 1'b0;
            crc_c <= 18'd0;
            crc_y <= 18'd0;
            in_hanc <= 1'b0;
        end else if (restart | ~locked) begin
            line_open <= 1'b0;
            line_write <= 1'b0;
            active <= 1'b0;
            ln_next <= 1'b0;
            cr_next <= 1'b0;
            ln_valid <= 1'b0;
            crc_run <= 1'b0;
            crc_check <= 1'b0;
            in_hanc <= 1'b0;
        end else if (sav) begin
            line_open <= 1'b1;
            line_write <= write_new;
            line_number <= predicted;
            line_eav <= 1'b0;
            line_crc_done <= 1'b0;
            line_crc_c <= 1'b0;
            line_crc_y <= 1'b0;
            line_checksum <= 7'd0;
            active <= write_new;
            active_count <= 10'd0;
            ln_next <= 1'b0;
            cr_next <= 1'b0;
            ln_valid <= 1'b0;
            crc_run <= 1'b1;
            crc_check <= 1'b0;
            crc_c <= 18'd0;
            crc_y <= 18'd0;
            in_hanc <= 1'b0;
        end else begin
            if (crc_run) begin
                crc_c <= crc_c_next;
                crc_y <= crc_y_next;
            end

            // active samples end after 960 entries or at the next reference
            if (active) begin
                active_count <= active_count + 10'd1;
                if (head | (active_count == 10'd959))
                    active <= 1'b0;
            end

            if (eav) begin
                ln_next <= 1'b1;
                if (line_open & ~line_eav) begin
                    line_eav <= 1'b1;
                    crc_check <= 1'b1;
                end
            end

            if (ln_next) begin
                ln_next <= 1'b0;
                cr_next <= 1'b1;
                ln_valid <= 1'b1;
                predicted <= ln_following;
                if (crc_check)
                    crc_run <= 1'b0;
            end

            if (cr_next) begin
                cr_next <= 1'b0;
                if (crc_check) begin
                    crc_check <= 1'b0;
                    line_crc_done <= 1'b1;
                    line_crc_c <= crc_c_bad;
                    line_crc_y <= crc_y_bad;
                    in_hanc <= 1'b1;
                end
            end

            line_checksum <= line_checksum + {6'd0, anc_error_c} + {6'd0, anc_error_y};
        end
    end

    // entries and events
    wire sample;

    assign sample = active & ~head & locked & ~restart & ~sav;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_sol <= 1'b0;
            entry_status <= 1'b0;
            entry_line <= 11'd0;
            entry_data <= 40'd0;
            line_event <= 1'b0;
            crc_c_event <= 1'b0;
            crc_y_event <= 1'b0;
            checksum_events <= 7'd0;
        end else begin
            entry_valid <= run & (sample | (sav & line_write & ~restart));
            entry_sol <= sample & (active_count == 10'd0);
            entry_status <= ~sample;
            entry_line <= line_number;
            line_event <= run & sample & (active_count == 10'd0);
            crc_c_event <= run & cr_next & crc_check & crc_c_bad & locked & ~restart;
            crc_y_event <= run & cr_next & crc_check & crc_y_bad & locked & ~restart;

            if (sample)
                entry_data <= group;
            else
                entry_data <= {36'd0, 1'b0, checksum_total != 7'd0, ~line_crc_done | line_crc_y, ~line_crc_done | line_crc_c};

            if (run & sav & line_open & ~restart)
                checksum_events <= checksum_total;
            else
                checksum_events <= 7'd0;
        end
    end

endmodule
