module sdi_link (
    // link
    input         lclk,
    input         link_rst_n,
    input  [39:0] link_data,

    // core and ring clocks, resets already synchronized by the top
    input         cclk,
    input         rclk,
    input         core_rst_n,
    input         ring_rst_n,
    input         analysis_run,

    // register ring
    input  [7:0]  ring_in_data,
    input         ring_in_valid,
    output [7:0]  ring_out_data,
    output        ring_out_valid,
    output        ring_busy,

    // release interface, cclk
    output        buf_valid,
    output        buf_sol,
    output        buf_status,
    output [10:0] buf_line,
    output [39:0] buf_data,
    output [3:0]  buf_count,
    output        buf_high,
    output        buf_reset,
    output        buf_mark,
    input         buf_pop,
    input         buf_flush,

    // test
    input         scan_en,
    input         test_mode,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    wire        lclk_gated;
    wire        link_rst_l_n;
    wire        write_rst_l_n;
    wire        cross_rst_l_n;
    wire        read_rst_c_n;
    wire        read_clear_c;
    wire        cross_rst_r_n;
    wire        run;
    wire        restart;
    wire        link_run;
    wire        ring_pending;

    wire [39:0] captured;
    wire [39:0] descrambled;
    wire [39:0] aligned;
    wire        locked;
    wire        lock_lost;

    wire        entry_valid;
    wire        entry_sol;
    wire        entry_status;
    wire [10:0] entry_line;
    wire [39:0] entry_data;
    wire        line_event;
    wire        crc_c_event;
    wire        crc_y_event;
    wire [6:0]  checksum_events;
    wire        truncate_event;

    // clocks and resets
    link_clocks u_clocks (
        .lclk          (lclk),
        .cclk          (cclk),
        .rclk          (rclk),
        .link_rst_n    (link_rst_n),
        .core_rst_n    (core_rst_n),
        .ring_rst_n    (ring_rst_n),
        .test_mode     (test_mode),
        .link_run      (link_run),
        .analysis_run  (analysis_run),
        .ring_pending  (ring_pending),
        .lclk_gated    (lclk_gated),
        .link_rst_l_n  (link_rst_l_n),
        .write_rst_l_n (write_rst_l_n),
        .cross_rst_l_n (cross_rst_l_n),
        .read_rst_c_n  (read_rst_c_n),
        .read_clear_c  (read_clear_c),
        .cross_rst_r_n (cross_rst_r_n),
        .run           (run),
        .restart       (restart)
    );

    // link pipeline, stages 0 to 4
    link_capture u_capture (
        .clk       (lclk_gated),
        .rst_n     (link_rst_l_n),
        .link_data (link_data),
        .captured  (captured)
    );

    link_descramble u_descramble (
        .clk         (lclk_gated),
        .rst_n       (link_rst_l_n),
        .captured    (captured),
        .descrambled (descrambled)
    );

    link_framer u_framer (
        .clk         (lclk_gated),
        .rst_n       (link_rst_l_n),
        .restart     (restart),
        .descrambled (descrambled),
        .aligned     (aligned),
        .locked      (locked),
        .lock_lost   (lock_lost)
    );

    link_decoder u_decoder (
        .clk             (lclk_gated),
        .rst_n           (link_rst_l_n),
        .restart         (restart),
        .run             (run),
        .locked          (locked),
        .group           (aligned),
        .entry_valid     (entry_valid),
        .entry_sol       (entry_sol),
        .entry_status    (entry_status),
        .entry_line      (entry_line),
        .entry_data      (entry_data),
        .line_event      (line_event),
        .crc_c_event     (crc_c_event),
        .crc_y_event     (crc_y_event),
        .checksum_events (checksum_events)
    );

    // elastic buffer, stages 5 and 6 and the read side
    link_ebuf u_ebuf (
        .lclk           (lclk_gated),
        .write_rst_n    (write_rst_l_n),
        .run            (run),
        .entry_valid    (entry_valid),
        .entry_sol      (entry_sol),
        .entry_status   (entry_status),
        .entry_line     (entry_line),
        .entry_data     (entry_data),
        .truncate_event (truncate_event),
        .cclk           (cclk),
        .read_rst_n     (read_rst_c_n),
        .read_clear     (read_clear_c),
        .buf_valid      (buf_valid),
        .buf_sol        (buf_sol),
        .buf_status     (buf_status),
        .buf_line       (buf_line),
        .buf_data       (buf_data),
        .buf_count      (buf_count),
        .buf_high       (buf_high),
        .buf_reset      (buf_reset),
        .buf_mark       (buf_mark),
        .buf_pop        (buf_pop),
        .buf_flush      (buf_flush)
    );

    // ring node, configuration and counters
    link_ring u_ring (
        .rclk            (rclk),
        .ring_rst_n      (ring_rst_n),
        .cross_rst_r_n   (cross_rst_r_n),
        .ring_in_data    (ring_in_data),
        .ring_in_valid   (ring_in_valid),
        .ring_out_data   (ring_out_data),
        .ring_out_valid  (ring_out_valid),
        .ring_busy       (ring_busy),
        .link_run        (link_run),
        .lclk_free       (lclk),
        .lclk            (lclk_gated),
        .link_rst_l_n    (link_rst_l_n),
        .cross_rst_l_n   (cross_rst_l_n),
        .ring_pending    (ring_pending),
        .run             (run),
        .restart         (restart),
        .locked          (locked),
        .line_event      (line_event),
        .crc_c_event     (crc_c_event),
        .crc_y_event     (crc_y_event),
        .checksum_events (checksum_events),
        .lock_lost       (lock_lost),
        .truncate_event  (truncate_event)
    );

    // scan chains are stitched after synthesis
    assign scan_out = 4'd0;

endmodule
