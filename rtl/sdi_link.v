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

endmodule
