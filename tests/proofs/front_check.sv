module front_check (
    input        clk,
    input        rst_n,
    input        restart,
    input        run,
    input [39:0] descrambled
);

    wire [39:0] aligned;
    wire        locked;
    wire [39:0] position;
    wire [5:0]  shift;
    wire        position_valid;
    wire        tail;
    wire        line_write;
    wire        line_open;

    link_framer u_framer (
        .clk (clk), .rst_n (rst_n), .restart (restart), .descrambled (descrambled),
        .aligned (aligned), .locked (locked), .lock_lost (),
        .position (position), .shift (shift), .position_valid (position_valid)
    );

    link_decoder u_decoder (
        .clk (clk), .rst_n (rst_n), .restart (restart), .run (run), .locked (locked), .group (aligned),
        .entry_valid (), .entry_sol (), .entry_status (), .entry_line (), .entry_data (),
        .line_event (), .crc_c_event (), .crc_y_event (), .checksum_events (),
        .tail (tail), .line_write (line_write), .line_open (line_open)
    );

    reg start = 1'b1;
    always @(posedge clk)
        start <= 1'b0;
    always @*
        if (start)
            assume (!rst_n);

    // the lock position and the shift are always taken together
    always @* begin
        assert (!position_valid || (shift < 6'd40));
        assert (!position_valid || (position == (40'd1 << shift)));
        assert (!locked || position_valid);
    end

    // A reference still seen in the cycle the lock ends would need the
    // framer to miss the same reference one cycle earlier.
    always @*
        assert (!(!locked && tail && !restart && (line_write || line_open)));

endmodule
