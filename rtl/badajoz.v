module badajoz #(
    parameter LOG_DEPTH = 16
) (
    // links, south edge
    input          lclk0,
    input          link0_rst_n,
    input  [39:0]  link0_data,
    input          lclk1,
    input          link1_rst_n,
    input  [39:0]  link1_data,
    input          lclk2,
    input          link2_rst_n,
    input  [39:0]  link2_data,
    input          lclk3,
    input          link3_rst_n,
    input  [39:0]  link3_data,

    // core and ring clocks, west edge
    input          cclk,
    input          rclk,
    input          core_rst_n,
    input          ring_rst_n,

    // register ring, west edge
    input  [7:0]   ring_in_data,
    input          ring_in_valid,
    output [7:0]   ring_out_data,
    output         ring_out_valid,

    // raster stream, north edge
    output [159:0] raster_data,
    output         raster_valid,
    input          raster_ready,
    output         raster_line_start,
    output         raster_frame_start,

    // test
    input          scan_en,
    input          test_mode,
    input  [19:0]  scan_in,
    output [19:0]  scan_out
);

    // clocks and synchronized resets from top_ring
    wire          cclk_gated;
    wire          rclk_gated;
    wire          core_rst_sync_n;
    wire          ring_rst_sync_n;
    wire          analysis_run;

    // ring through the partitions
    wire [7:0]    links_in_data;
    wire          links_in_valid;
    wire [39:0]   ring_data;
    wire [4:0]    ring_valid;
    wire [3:0]    links_busy;

    // release interface, link k in slice k
    wire [3:0]    buf_valid;
    wire [3:0]    buf_sol;
    wire [3:0]    buf_status;
    wire [43:0]   buf_line;
    wire [159:0]  buf_data;
    wire [15:0]   buf_count;
    wire [3:0]    buf_high;
    wire [3:0]    buf_reset;
    wire [3:0]    buf_mark;
    wire [3:0]    buf_pop;
    wire [3:0]    buf_flush;

    // configuration
    wire          cfg_run;
    wire          run_start;
    wire [1:0]    cfg_pattern;
    wire [9:0]    cfg_flat_y;
    wire [9:0]    cfg_flat_c;
    wire          core_busy;
    wire          map_busy;

    // release to line buffer
    wire          take_valid;
    wire          take_first;
    wire          take_last;
    wire [10:0]   take_pair;
    wire          pair_status_valid;
    wire [10:0]   pair_status_index;
    wire [15:0]   pair_status;
    wire [11:0]   pair_break;
    wire          abort_valid;
    wire          late_abort_valid;
    wire [10:0]   abort_index;
    wire [11:0]   abort_break;

    wire [9:0]    lb_wr_en;
    wire [99:0]   lb_wr_addr;
    wire [319:0]  lb_wr_data;
    wire [9:0]    lb_rd_en;
    wire [99:0]   lb_rd_addr;
    wire [319:0]  lb_rd_data;

    wire          start_valid;
    wire          start_bank;
    wire          ready_valid;
    wire          ready_bank;
    wire [10:0]   ready_index;

    // beats
    wire          beat_valid;
    wire          beat_ready;
    wire [159:0]  beat_data;
    wire [11:0]   beat_line;
    wire [8:0]    beat_index;
    wire          beat_parity;
    wire          beat_end;

    wire          abandon_valid;
    wire [10:0]   abandon_index;
    wire          held_end_valid;
    wire [10:0]   held_end_index;

    wire          left;
    wire [11:0]   leave_line;
    wire [8:0]    leave_beat;
    wire          leave_parity;
    wire          leave_end;
    wire          leave_abandoned;

    wire          compared_valid;
    wire [11:0]   compared_line;
    wire [8:0]    compared_beat;
    wire [159:0]  expected;

    // compared beats and pair events
    wire          cmp_valid;
    wire [11:0]   cmp_line;
    wire [8:0]    cmp_beat;
    wire [15:0]   cmp_mask;
    wire [159:0]  cmp_actual;
    wire [159:0]  cmp_expected;
    wire          cmp_parity;
    wire          pair_end_valid;
    wire [10:0]   pair_end_index;
    wire          pair_end_abandoned;
    wire [11:0]   pair_end_break;

    // counters and status
    wire [3:0]    ev_flush;
    wire          ev_high_water;
    wire          ev_abort;
    wire          ev_abandon;
    wire          ev_pair_out;
    wire          ev_parity;
    wire          rel_acquired;
    wire [10:0]   rel_expected;
    wire [3:0]    rel_rate;
    wire [11:0]   skew_last;
    wire [11:0]   skew_max;

    // log and error map access
    wire          log_arm;
    wire [5:0]    log_rd_index;
    wire [63:0]   log_rd_entry;
    wire [7:0]    log_count;
    wire          log_full;
    wire          log_armed;
    wire          em_rd_req;
    wire [11:0]   em_rd_addr;
    wire          em_rd_ack;
    wire [31:0]   em_rd_data;

    wire          write_busy;
    wire          read_busy;
    wire          raster_busy;
    wire          compare_busy;

    top_ring #(
        .LOG_DEPTH (LOG_DEPTH)
    ) u_ring (
        .rclk               (rclk),
        .cclk               (cclk),
        .ring_rst_n         (ring_rst_n),
        .core_rst_n         (core_rst_n),
        .link_rst_n         ({link3_rst_n, link2_rst_n, link1_rst_n, link0_rst_n}),
        .test_mode          (test_mode),
        .rclk_gated         (rclk_gated),
        .cclk_gated         (cclk_gated),
        .ring_rst_sync_n    (ring_rst_sync_n),
        .core_rst_sync_n    (core_rst_sync_n),
        .ring_in_data       (ring_in_data),
        .ring_in_valid      (ring_in_valid),
        .ring_out_data      (ring_out_data),
        .ring_out_valid     (ring_out_valid),
        .links_in_data      (links_in_data),
        .links_in_valid     (links_in_valid),
        .links_out_data     (ring_data[39:32]),
        .links_out_valid    (ring_valid[4]),
        .links_busy         (links_busy),
        .analysis_run       (analysis_run),
        .cfg_run            (cfg_run),
        .run_start          (run_start),
        .cfg_pattern        (cfg_pattern),
        .cfg_flat_y         (cfg_flat_y),
        .cfg_flat_c         (cfg_flat_c),
        .core_busy          (core_busy),
        .ev_flush           (ev_flush),
        .ev_high_water      (ev_high_water),
        .ev_abort           (ev_abort),
        .ev_abandon         (ev_abandon),
        .ev_pair_out        (ev_pair_out),
        .ev_parity          (ev_parity),
        .cmp_valid          (cmp_valid),
        .cmp_mask           (cmp_mask),
        .rel_acquired       (rel_acquired),
        .rel_expected       (rel_expected),
        .rel_rate           (rel_rate),
        .skew_last          (skew_last),
        .skew_max           (skew_max),
        .log_arm            (log_arm),
        .log_rd_index       (log_rd_index),
        .log_rd_entry       (log_rd_entry),
        .log_count          (log_count),
        .log_full           (log_full),
        .log_armed          (log_armed),
        .em_rd_req          (em_rd_req),
        .em_rd_addr         (em_rd_addr),
        .em_rd_ack          (em_rd_ack),
        .em_rd_data         (em_rd_data)
    );

    assign ring_data[7:0] = links_in_data;
    assign ring_valid[0] = links_in_valid;
    sdi_link u_link0 (
        .lclk           (lclk0),
        .link_rst_n     (link0_rst_n),
        .link_data      (link0_data),
        .cclk           (cclk_gated),
        .rclk           (rclk_gated),
        .core_rst_n     (core_rst_sync_n),
        .ring_rst_n     (ring_rst_sync_n),
        .analysis_run   (analysis_run),
        .ring_in_data   (ring_data[7:0]),
        .ring_in_valid  (ring_valid[0]),
        .ring_out_data  (ring_data[15:8]),
        .ring_out_valid (ring_valid[1]),
        .ring_busy      (links_busy[0]),
        .buf_valid      (buf_valid[0]),
        .buf_sol        (buf_sol[0]),
        .buf_status     (buf_status[0]),
        .buf_line       (buf_line[10:0]),
        .buf_data       (buf_data[39:0]),
        .buf_count      (buf_count[3:0]),
        .buf_high       (buf_high[0]),
        .buf_reset      (buf_reset[0]),
        .buf_mark       (buf_mark[0]),
        .buf_pop        (buf_pop[0]),
        .buf_flush      (buf_flush[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0])
    );
    sdi_link u_link1 (
        .lclk           (lclk1),
        .link_rst_n     (link1_rst_n),
        .link_data      (link1_data),
        .cclk           (cclk_gated),
        .rclk           (rclk_gated),
        .core_rst_n     (core_rst_sync_n),
        .ring_rst_n     (ring_rst_sync_n),
        .analysis_run   (analysis_run),
        .ring_in_data   (ring_data[15:8]),
        .ring_in_valid  (ring_valid[1]),
        .ring_out_data  (ring_data[23:16]),
        .ring_out_valid (ring_valid[2]),
        .ring_busy      (links_busy[1]),
        .buf_valid      (buf_valid[1]),
        .buf_sol        (buf_sol[1]),
        .buf_status     (buf_status[1]),
        .buf_line       (buf_line[21:11]),
        .buf_data       (buf_data[79:40]),
        .buf_count      (buf_count[7:4]),
        .buf_high       (buf_high[1]),
        .buf_reset      (buf_reset[1]),
        .buf_mark       (buf_mark[1]),
        .buf_pop        (buf_pop[1]),
        .buf_flush      (buf_flush[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4])
    );
    sdi_link u_link2 (
        .lclk           (lclk2),
        .link_rst_n     (link2_rst_n),
        .link_data      (link2_data),
        .cclk           (cclk_gated),
        .rclk           (rclk_gated),
        .core_rst_n     (core_rst_sync_n),
        .ring_rst_n     (ring_rst_sync_n),
        .analysis_run   (analysis_run),
        .ring_in_data   (ring_data[23:16]),
        .ring_in_valid  (ring_valid[2]),
        .ring_out_data  (ring_data[31:24]),
        .ring_out_valid (ring_valid[3]),
        .ring_busy      (links_busy[2]),
        .buf_valid      (buf_valid[2]),
        .buf_sol        (buf_sol[2]),
        .buf_status     (buf_status[2]),
        .buf_line       (buf_line[32:22]),
        .buf_data       (buf_data[119:80]),
        .buf_count      (buf_count[11:8]),
        .buf_high       (buf_high[2]),
        .buf_reset      (buf_reset[2]),
        .buf_mark       (buf_mark[2]),
        .buf_pop        (buf_pop[2]),
        .buf_flush      (buf_flush[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );
    sdi_link u_link3 (
        .lclk           (lclk3),
        .link_rst_n     (link3_rst_n),
        .link_data      (link3_data),
        .cclk           (cclk_gated),
        .rclk           (rclk_gated),
        .core_rst_n     (core_rst_sync_n),
        .ring_rst_n     (ring_rst_sync_n),
        .analysis_run   (analysis_run),
        .ring_in_data   (ring_data[31:24]),
        .ring_in_valid  (ring_valid[3]),
        .ring_out_data  (ring_data[39:32]),
        .ring_out_valid (ring_valid[4]),
        .ring_busy      (links_busy[3]),
        .buf_valid      (buf_valid[3]),
        .buf_sol        (buf_sol[3]),
        .buf_status     (buf_status[3]),
        .buf_line       (buf_line[43:33]),
        .buf_data       (buf_data[159:120]),
        .buf_count      (buf_count[15:12]),
        .buf_high       (buf_high[3]),
        .buf_reset      (buf_reset[3]),
        .buf_mark       (buf_mark[3]),
        .buf_pop        (buf_pop[3]),
        .buf_flush      (buf_flush[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );
    // chains of the top itself are stitched on the netlist
    wire scan_unused = ^scan_in[19:16];
    assign scan_out[19:16] = 4'd0;

    release_unit u_release (
        .clk               (cclk_gated),
        .rst_n             (core_rst_sync_n),
        .run               (cfg_run),
        .run_start         (run_start),
        .buf_valid         (buf_valid),
        .buf_sol           (buf_sol),
        .buf_status        (buf_status),
        .buf_line          (buf_line),
        .buf_result        ({buf_data[123:120], buf_data[83:80], buf_data[43:40], buf_data[3:0]}),
        .buf_count         (buf_count),
        .buf_high          (buf_high),
        .buf_reset         (buf_reset),
        .buf_mark          (buf_mark),
        .buf_pop           (buf_pop),
        .buf_flush         (buf_flush),
        .take_valid        (take_valid),
        .take_first        (take_first),
        .take_last         (take_last),
        .take_pair         (take_pair),
        .pair_status_valid (pair_status_valid),
        .pair_status_index (pair_status_index),
        .pair_status       (pair_status),
        .pair_break        (pair_break),
        .abort_valid       (abort_valid),
        .late_abort_valid  (late_abort_valid),
        .abort_index       (abort_index),
        .abort_break       (abort_break),
        .ev_flush          (ev_flush),
        .ev_high_water     (ev_high_water),
        .ev_abort          (ev_abort),
        .rel_acquired      (rel_acquired),
        .rel_expected      (rel_expected),
        .rel_rate          (rel_rate),
        .skew_last         (skew_last),
        .skew_max          (skew_max),
        .datapath_busy     (write_busy | read_busy | raster_busy | compare_busy | map_busy),
        .core_busy         (core_busy)
    );

    lb_write u_lb_write (
        .clk         (cclk_gated),
        .rst_n       (core_rst_sync_n),
        .run_start   (run_start),
        .entry_data  (buf_data),
        .take_valid  (take_valid),
        .take_first  (take_first),
        .take_last   (take_last),
        .take_pair   (take_pair),
        .wr_en       (lb_wr_en),
        .wr_addr     (lb_wr_addr),
        .wr_data     (lb_wr_data),
        .start_valid (start_valid),
        .start_bank  (start_bank),
        .ready_valid (ready_valid),
        .ready_bank  (ready_bank),
        .ready_index (ready_index),
        .busy        (write_busy)
    );

    line_buffer u_line_buffer (
        .clk     (cclk_gated),
        .wr_en   (lb_wr_en),
        .wr_addr (lb_wr_addr),
        .wr_data (lb_wr_data),
        .rd_en   (lb_rd_en),
        .rd_addr (lb_rd_addr),
        .rd_data (lb_rd_data)
    );

    lb_read u_lb_read (
        .clk           (cclk_gated),
        .rst_n         (core_rst_sync_n),
        .run           (cfg_run),
        .run_start     (run_start),
        .ready_valid   (ready_valid),
        .ready_bank    (ready_bank),
        .ready_index   (ready_index),
        .start_valid   (start_valid),
        .start_bank    (start_bank),
        .abort_valid   (late_abort_valid),
        .abort_index   (abort_index),
        .rd_en         (lb_rd_en),
        .rd_addr       (lb_rd_addr),
        .rd_data       (lb_rd_data),
        .beat_valid    (beat_valid),
        .beat_ready    (beat_ready),
        .beat_data     (beat_data),
        .beat_line     (beat_line),
        .beat_index    (beat_index),
        .beat_parity   (beat_parity),
        .beat_end      (beat_end),
        .abandon_valid (abandon_valid),
        .abandon_index (abandon_index),
        .ev_abandon    (ev_abandon),
        .busy          (read_busy)
    );

    raster_out u_raster_out (
        .clk                (cclk_gated),
        .rst_n              (core_rst_sync_n),
        .in_valid           (beat_valid),
        .in_ready           (beat_ready),
        .in_data            (beat_data),
        .in_line            (beat_line),
        .in_beat            (beat_index),
        .in_parity          (beat_parity),
        .in_end             (beat_end),
        .abandon_valid      (abandon_valid),
        .abandon_index      (abandon_index),
        .event_valid        (held_end_valid),
        .event_index        (held_end_index),
        .raster_data        (raster_data),
        .raster_valid       (raster_valid),
        .raster_ready       (raster_ready),
        .raster_line_start  (raster_line_start),
        .raster_frame_start (raster_frame_start),
        .left               (left),
        .leave_line         (leave_line),
        .leave_beat         (leave_beat),
        .leave_parity       (leave_parity),
        .leave_end          (leave_end),
        .leave_abandoned    (leave_abandoned),
        .busy               (raster_busy)
    );

    compare u_compare (
        .clk                (cclk_gated),
        .rst_n              (core_rst_sync_n),
        .left               (left),
        .leave_data         (raster_data),
        .leave_line         (leave_line),
        .leave_beat         (leave_beat),
        .leave_parity       (leave_parity),
        .leave_end          (leave_end),
        .leave_abandoned    (leave_abandoned),
        .beat_valid         (compared_valid),
        .beat_line          (compared_line),
        .beat_index         (compared_beat),
        .expected           (expected),
        .abandon_valid      (held_end_valid),
        .abandon_index      (held_end_index),
        .abort_valid        (abort_valid),
        .abort_index        (abort_index),
        .abort_break        (abort_break),
        .cmp_valid          (cmp_valid),
        .cmp_line           (cmp_line),
        .cmp_beat           (cmp_beat),
        .cmp_mask           (cmp_mask),
        .cmp_actual         (cmp_actual),
        .cmp_expected       (cmp_expected),
        .cmp_parity         (cmp_parity),
        .pair_end_valid     (pair_end_valid),
        .pair_end_index     (pair_end_index),
        .pair_end_abandoned (pair_end_abandoned),
        .pair_end_break     (pair_end_break),
        .ev_pair_out        (ev_pair_out),
        .ev_parity          (ev_parity),
        .busy               (compare_busy)
    );

    pattern_gen u_pattern_gen (
        .clk        (cclk_gated),
        .rst_n      (core_rst_sync_n),
        .pattern    (cfg_pattern),
        .flat_y     (cfg_flat_y),
        .flat_c     (cfg_flat_c),
        .beat_valid (compared_valid),
        .beat_line  (compared_line),
        .beat_index (compared_beat),
        .expected   (expected)
    );

    mismatch_log #(
        .LOG_DEPTH (LOG_DEPTH)
    ) u_mismatch_log (
        .clk          (cclk_gated),
        .rst_n        (core_rst_sync_n),
        .cmp_valid    (cmp_valid),
        .cmp_line     (cmp_line),
        .cmp_beat     (cmp_beat),
        .cmp_mask     (cmp_mask),
        .cmp_actual   (cmp_actual),
        .cmp_expected (cmp_expected),
        .arm          (log_arm),
        .rd_index     (log_rd_index),
        .rd_entry     (log_rd_entry),
        .count        (log_count),
        .full         (log_full),
        .armed        (log_armed)
    );

    error_map u_error_map (
        .clk                (cclk_gated),
        .rst_n              (core_rst_sync_n),
        .clear              (run_start),
        .cmp_valid          (cmp_valid),
        .cmp_line           (cmp_line),
        .cmp_beat           (cmp_beat),
        .cmp_mask           (cmp_mask),
        .cmp_parity         (cmp_parity),
        .pair_status_valid  (pair_status_valid),
        .pair_status_index  (pair_status_index),
        .pair_status        (pair_status),
        .pair_break         (pair_break),
        .pair_status_abort  (late_abort_valid),
        .pair_start         (take_first),
        .pair_end_valid     (pair_end_valid),
        .pair_end_index     (pair_end_index),
        .pair_end_abandoned (pair_end_abandoned),
        .pair_end_break     (pair_end_break),
        .rd_req             (em_rd_req),
        .rd_addr            (em_rd_addr),
        .rd_ack             (em_rd_ack),
        .rd_data            (em_rd_data),
        .busy               (map_busy)
    );

endmodule
