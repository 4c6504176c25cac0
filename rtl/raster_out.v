module raster_out (
    input              clk,
    input              rst_n,

    // beats from lb_read
    input              in_valid,
    output             in_ready,
    input      [159:0] in_data,
    input      [11:0]  in_line,
    input      [8:0]   in_beat,
    input              in_parity,
    input              in_end,

    // a pair abandoned while some of its beats are held here
    input              abandon_valid,
    input      [10:0]  abandon_index,
    output reg         event_valid,
    output reg [10:0]  event_index,

    // raster port
    output     [159:0] raster_data,
    output             raster_valid,
    input              raster_ready,
    output             raster_line_start,
    output             raster_frame_start,

    // main register every cycle, and whether it left in the previous cycle
    output             left,
    output     [11:0]  leave_line,
    output     [8:0]   leave_beat,
    output             leave_parity,
    output             leave_end,
    output             leave_abandoned,
    output             busy
);

    // entry: frame start, line start, abandoned, end, parity, beat, line, data
    localparam integer WIDTH = 186;

    reg [WIDTH-1:0] main;
    reg             main_valid;
    reg [WIDTH-1:0] skid;
    reg             ready_q;
    reg             held;
    reg             main_was_valid;

    wire line_start = in_beat == 9'd0;
    wire frame_start = line_start & (in_line == 12'd0);
    wire [WIDTH-1:0] incoming = {frame_start, line_start, 1'b0, in_end, in_parity, in_beat, in_line, in_data};

    // raster_ready drives the main register select and ready_q, everything else follows ready_q
    wire advance = raster_ready | ~main_valid;
    wire skid_valid = held & ~ready_q;

    // the newest held beat of the abandoned pair carries the end of that pair
    wire skid_hit = abandon_valid & skid_valid & (skid[171:161] == abandon_index);
    wire main_hit = abandon_valid & main_valid & (main[171:161] == abandon_index) & ~skid_hit;
    wire [WIDTH-1:0] skid_marked = {skid[185:184], skid[183] | skid_hit, skid[182] | skid_hit, skid[181:0]};
    wire [WIDTH-1:0] main_marked = {main[185:184], main[183] | main_hit, main[182] | main_hit, main[181:0]};

    assign in_ready = ~skid_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main <= {WIDTH{1'b0}};
            main_valid <= 1'b0;
        end else if (advance) begin
            main <= skid_valid ? skid_marked : incoming;
            main_valid <= skid_valid | in_valid;
        end else begin
            main <= main_marked;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            held <= 1'b0;
            main_was_valid <= 1'b0;
        end else begin
            ready_q <= raster_ready;
            held <= main_valid & (skid_valid | in_valid);
            main_was_valid <= main_valid;
        end
    end

    always @(posedge clk) begin
        if (skid_valid) begin
            skid <= skid_marked;
        end else begin
            skid <= incoming;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
            event_index <= 11'd0;
        end else begin
            event_valid <= abandon_valid & ~skid_hit & ~main_hit;
            event_index <= abandon_index;
        end
    end

    assign raster_data = main[159:0];
    assign raster_valid = main_valid;
    assign raster_line_start = main[184];
    assign raster_frame_start = main[185];

    assign left = main_was_valid & ready_q;
    assign leave_line = main[171:160];
    assign leave_beat = main[180:172];
    assign leave_parity = main[181];
    assign leave_end = main_marked[182];
    assign leave_abandoned = main_marked[183];

    assign busy = main_valid | skid_valid | event_valid;

endmodule
