module link_framer (
    input             clk,
    input             rst_n,
    input             restart,
    input      [39:0] descrambled,
    output reg [39:0] aligned,
    output reg        locked,
    output reg        lock_lost
);

    reg  [39:0] history1;
    reg  [39:1] history2;
    reg  [39:0] found;
    reg  [39:0] position;
    reg  [5:0]  shift;
    reg         position_valid;
    reg  [1:0]  misses;
    reg  [10:0] quiet;

    wire [99:1] window;
    wire [50:1] ones;
    wire [90:21] zeros;
    wire [39:0] match;
    wire [78:0] source;
    wire [39:0] shifted;

    // search window
    // A reference that starts at bit o (1 to 40) of history2 ends its first
    // entry inside history1, so its alignment and the entry leave together.
    assign window = {descrambled[19:0], history1, history2};

    genvar start;
    generate
        for (start = 1; start <= 50; start = start + 1) begin : ones_test
            assign ones[start] = &window[start + 9:start];
        end
        for (start = 21; start <= 90; start = start + 1) begin : zeros_test
            assign zeros[start] = ~|window[start + 9:start];
        end
        for (start = 1; start <= 40; start = start + 1) begin : reference_test
            assign match[start - 1] = ones[start] & ones[start + 10] & zeros[start + 20]
                                    & zeros[start + 30] & zeros[start + 40] & zeros[start + 50];
        end
    endgenerate

    // shift to entry alignment
    assign source = {history1, history2};
    assign shifted = source[{1'b0, shift} +: 40];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history1 <= 40'd0;
            history2 <= 39'd0;
            found <= 40'd0;
            aligned <= 40'd0;
        end else begin
            history1 <= descrambled;
            history2 <= history1[39:1];
            found <= match;
            aligned <= shifted;
        end
    end

    // lowest reference position, one-hot and binary
    reg [39:0] below;
    reg [39:0] first;
    reg [5:0]  first_shift;
    integer    span;
    integer    index;

    always @* begin
        below = found;
        for (span = 1; span < 40; span = span * 2) begin
            for (index = 39; index >= span; index = index - 1) begin
                below[index] = below[index] | below[index - span];
            end
        end
        first = found & ~{below[38:0], 1'b0};
        first_shift = 6'd0;
        for (index = 0; index < 40; index = index + 1) begin
            if (first[index])
                first_shift = first_shift | index[5:0];
        end
    end

    // lock
    wire any_found;
    wire hit;
    wire timeout;

    assign any_found = |found;
    assign hit = |(found & position);
    assign timeout = locked & (quiet == 11'd1099);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 40'd0;
            shift <= 6'd0;
            position_valid <= 1'b0;
            locked <= 1'b0;
            misses <= 2'd0;
            quiet <= 11'd0;
            lock_lost <= 1'b0;
        end else if (restart) begin
            position_valid <= 1'b0;
            locked <= 1'b0;
            misses <= 2'd0;
            quiet <= 11'd0;
            lock_lost <= 1'b0;
        end else begin
            lock_lost <= 1'b0;

            if (any_found | timeout | ~locked)
                quiet <= 11'd0;
            else
                quiet <= quiet + 11'd1;

            if (locked) begin
                if (hit) begin
                    misses <= 2'd0;
                end else if (any_found | timeout) begin
                    if (misses == 2'd2) begin
                        locked <= 1'b0;
                        position_valid <= 1'b0;
                        misses <= 2'd0;
                        lock_lost <= 1'b1;
                    end else begin
                        misses <= misses + 2'd1;
                    end
                end
            end else if (any_found) begin
                if (position_valid & hit) begin
                    locked <= 1'b1;
                    misses <= 2'd0;
                end else begin
                    position <= first;
                    shift <= first_shift;
                    position_valid <= 1'b1;
                end
            end
        end
    end

endmodule
