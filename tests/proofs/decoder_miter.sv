module decoder_miter #(
    parameter LINE_WHEN_WRITTEN = 0
) (
    input        clk,
    input        rst_n,
    input        restart,
    input        run,
    input        locked,
    input [39:0] group
);

    wire        valid_a, sol_a, status_a, line_event_a, crc_c_a, crc_y_a;
    wire        valid_b, sol_b, status_b, line_event_b, crc_c_b, crc_y_b;
    wire [10:0] line_a, line_b;
    wire [39:0] data_a, data_b;
    wire [6:0]  checksum_a, checksum_b;

    link_decoder u_original (
        .clk (clk), .rst_n (rst_n), .restart (restart), .run (run), .locked (locked), .group (group),
        .entry_valid (valid_a), .entry_sol (sol_a), .entry_status (status_a), .entry_line (line_a),
        .entry_data (data_a), .line_event (line_event_a), .crc_c_event (crc_c_a), .crc_y_event (crc_y_a),
        .checksum_events (checksum_a)
    );

    link_decoder_mutant u_mutant (
        .clk (clk), .rst_n (rst_n), .restart (restart), .run (run), .locked (locked), .group (group),
        .entry_valid (valid_b), .entry_sol (sol_b), .entry_status (status_b), .entry_line (line_b),
        .entry_data (data_b), .line_event (line_event_b), .crc_c_event (crc_c_b), .crc_y_event (crc_y_b),
        .checksum_events (checksum_b)
    );

    // start from a reset
    reg start = 1'b1;
    always @(posedge clk)
        start <= 1'b0;
    always @*
        if (start)
            assume (!rst_n);

    // The buffer takes entry_line only with entry_valid, so where the change
    // is confined to lines that are never written the line is compared there.
    always @* begin
        assert (valid_a == valid_b);
        assert (sol_a == sol_b);
        assert (status_a == status_b);
        assert (data_a == data_b);
        assert (line_event_a == line_event_b);
        assert (crc_c_a == crc_c_b);
        assert (crc_y_a == crc_y_b);
        assert (checksum_a == checksum_b);
        if (!LINE_WHEN_WRITTEN || valid_a)
            assert (line_a == line_b);
    end

endmodule
