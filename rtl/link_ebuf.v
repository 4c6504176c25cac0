module link_ebuf (
    // write side, lclk
    input             lclk,
    input             write_rst_n,
    input             run,
    input             entry_valid,
    input             entry_sol,
    input             entry_status,
    input      [10:0] entry_line,
    input      [39:0] entry_data,
    output reg        truncate_event,

    // read side, cclk
    input             cclk,
    input             read_rst_n,
    input             read_clear,
    output            buf_valid,
    output            buf_sol,
    output            buf_status,
    output     [10:0] buf_line,
    output     [39:0] buf_data,
    output     [3:0]  buf_count,
    output reg        buf_high,
    output reg        buf_reset,
    output reg        buf_mark,
    input             buf_pop,
    input             buf_flush
);

    // write side
    reg  [8:0]  write_pointer;
    reg  [8:0]  write_gray;
    reg         write_enable;
    reg  [7:0]  write_address;
    reg  [63:0] write_data;
    reg         mark;
    reg         discarding;
    reg         skipping;
    reg  [8:0]  release_pointer_l;
    wire [8:0]  release_gray_l;
    wire [8:0]  release_binary_l;
    wire        full;
    wire        discard_now;
    wire        skip_now;
    wire        store_entry;

    // read side
    reg  [8:0]  read_pointer;
    reg  [8:0]  release_pointer;
    reg  [8:0]  release_gray;
    reg  [8:0]  write_pointer_c;
    reg         read_enable;
    reg  [7:0]  read_address;
    reg         fetching;
    reg  [63:0] read_data;
    reg         read_valid;
    reg         mark_previous;
    reg  [8:0]  stored;
    wire [8:0]  write_gray_c;
    wire [8:0]  write_binary_c;
    wire        mark_c;
    wire [31:0] read_low;
    wire [31:0] read_high;
    wire [3:0]  in_flight;
    wire        issue;
    wire        remove;
    wire [52:0] head;

    // An entry frees its slot only when it leaves the prefetch queue, so the
    // 256 entries of the buffer count the queue too.
    sync_2ff #(
        .WIDTH (9)
    ) u_release_sync (
        .clk   (lclk),
        .rst_n (write_rst_n),
        .d     (release_gray),
        .q     (release_gray_l)
    );

    link_gray_decode u_release_decode (
        .gray   (release_gray_l),
        .binary (release_binary_l)
    );

    assign full = (write_pointer[7:0] == release_pointer_l[7:0]) & (write_pointer[8] != release_pointer_l[8]);

    // A line start ends any discard. After a reset of the write side the
    // entries up to the next line start are dropped without a trace.
    assign discard_now = discarding & ~entry_sol;
    assign skip_now = skipping & ~entry_sol;
    assign store_entry = entry_valid & run & ~skip_now & ~full & (~discard_now | entry_status);

    always @(posedge lclk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            release_pointer_l <= 9'd0;
            write_pointer <= 9'd0;
            write_gray <= 9'd0;
            write_enable <= 1'b0;
            write_address <= 8'd0;
            write_data <= 64'd0;
            mark <= 1'b0;
            discarding <= 1'b0;
            skipping <= 1'b1;
            truncate_event <= 1'b0;
        end else begin
            release_pointer_l <= release_binary_l;
            write_gray <= write_pointer ^ {1'b0, write_pointer[8:1]};
            mark <= mark ^ (write_enable & write_data[40]);

            write_enable <= store_entry;
            write_address <= write_pointer[7:0];
            write_data <= {11'd0, entry_line, entry_status, entry_sol, entry_data[39:4], entry_data[3] | (entry_status & discard_now), entry_data[2:0]};
            if (store_entry)
                write_pointer <= write_pointer + 9'd1;

            truncate_event <= 1'b0;
            if (entry_valid & run) begin
                if (entry_sol) begin
                    discarding <= 1'b0;
                    skipping <= 1'b0;
                end
                if (~skip_now & ~discard_now & full) begin
                    discarding <= 1'b1;
                    truncate_event <= 1'b1;
                end
            end
        end
    end

    // buffer macros, bits 31:0 in EB0 and 63:32 in EB1
    sram_2p_256x32 u_eb0 (
        .wr_clk  (lclk),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (write_data[31:0]),
        .rd_clk  (cclk),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_low)
    );

    sram_2p_256x32 u_eb1 (
        .wr_clk  (lclk),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (write_data[63:32]),
        .rd_clk  (cclk),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_high)
    );

    // read side
    sync_2ff #(
        .WIDTH (9)
    ) u_write_sync (
        .clk   (cclk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_c)
    );

    sync_2ff u_mark_sync (
        .clk   (cclk),
        .rst_n (read_rst_n),
        .d     (mark),
        .q     (mark_c)
    );

    link_gray_decode u_write_decode (
        .gray   (write_gray_c),
        .binary (write_binary_c)
    );

    // Reads run ahead while the queue has room for every read in flight.
    assign in_flight = {3'd0, read_enable} + {3'd0, fetching} + {3'd0, read_valid};
    assign issue = (write_pointer_c != read_pointer) & ((buf_count + in_flight) < 4'd8);

    always @(posedge cclk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_pointer_c <= 9'd0;
            read_pointer <= 9'd0;
            release_pointer <= 9'd0;
            release_gray <= 9'd0;
            read_enable <= 1'b0;
            read_address <= 8'd0;
            fetching <= 1'b0;
            read_valid <= 1'b0;
            stored <= 9'd0;
            buf_high <= 1'b0;
            mark_previous <= 1'b0;
            buf_mark <= 1'b0;
        end else if (read_clear) begin
            write_pointer_c <= 9'd0;
            read_pointer <= 9'd0;
            release_pointer <= 9'd0;
            release_gray <= 9'd0;
            read_enable <= 1'b0;
            read_address <= 8'd0;
            fetching <= 1'b0;
            read_valid <= 1'b0;
            stored <= 9'd0;
            buf_high <= 1'b0;
            mark_previous <= 1'b0;
            buf_mark <= 1'b0;
        end else begin
            write_pointer_c <= write_binary_c;
            read_enable <= issue;
            read_address <= read_pointer[7:0];
            if (issue)
                read_pointer <= read_pointer + 9'd1;
            if (remove)
                release_pointer <= release_pointer + 9'd1;
            release_gray <= release_pointer ^ {1'b0, release_pointer[8:1]};
            fetching <= read_enable;
            read_valid <= fetching;

            stored <= write_pointer_c - release_pointer;
            buf_high <= stored >= 9'd192;

            mark_previous <= mark_c;
            buf_mark <= mark_c ^ mark_previous;
        end
    end

    // DOUT is registered without an enable because the read clock-to-output
    // leaves no room for a mux in front of the flops.
    always @(posedge cclk or negedge read_rst_n) begin
        if (!read_rst_n)
            read_data <= 64'd0;
        else
            read_data <= {read_high, read_low};
    end

    // read side reset flag, set while the side is held clear and cleared by
    // the first clock after
    always @(posedge cclk or negedge read_rst_n) begin
        if (!read_rst_n)
            buf_reset <= 1'b1;
        else
            buf_reset <= read_clear;
    end

    link_prefetch u_prefetch (
        .clk        (cclk),
        .rst_n      (read_rst_n),
        .clear      (read_clear),
        .in_valid   (read_valid),
        .in_entry   (read_data[52:0]),
        .pop        (buf_pop),
        .flush      (buf_flush),
        .head_valid (buf_valid),
        .head       (head),
        .count      (buf_count),
        .remove     (remove)
    );

    assign buf_data = head[39:0];
    assign buf_sol = head[40];
    assign buf_status = head[41];
    assign buf_line = head[52:42];

endmodule
