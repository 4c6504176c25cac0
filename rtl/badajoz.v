module badajoz #(
    parameter LOG_DEPTH = 24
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

endmodule
