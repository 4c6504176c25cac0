module link_anc_check (
    input        clk,
    input        rst_n,
    input        enable,
    input  [9:0] word_first,
    input  [9:0] word_second,
    output       error,
    output       open
);

    reg  [2:0] phase;
    reg  [1:0] flag;
    reg  [7:0] remain;
    reg  [8:0] sum;

    wire [2:0] phase_middle;
    wire [1:0] flag_middle;
    wire [7:0] remain_middle;
    wire [8:0] sum_middle;
    wire       error_first;
    wire [2:0] phase_next;
    wire [1:0] flag_next;
    wire [7:0] remain_next;
    wire [8:0] sum_next;
    wire       error_second;

    link_anc_step u_first (
        .phase_in   (phase),
        .flag_in    (flag),
        .remain_in  (remain),
        .sum_in     (sum),
        .word       (word_first),
        .phase_out  (phase_middle),
        .flag_out   (flag_middle),
        .remain_out (remain_middle),
        .sum_out    (sum_middle),
        .error      (error_first)
    );

    link_anc_step u_second (
        .phase_in   (phase_middle),
        .flag_in    (flag_middle),
        .remain_in  (remain_middle),
        .sum_in     (sum_middle),
        .word       (word_second),
        .phase_out  (phase_next),
        .flag_out   (flag_next),
        .remain_out (remain_next),
        .sum_out    (sum_next),
        .error      (error_second)
    );

    // a packet needs seven words at least, so two never end in one cycle
    assign error = enable & (error_first | error_second);

    // flag found and checksum not yet seen
    assign open = phase != 3'd0;

    // state restarts whenever the words are outside the ancillary space
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 3'd0;
            flag <= 2'd0;
            remain <= 8'd0;
            sum <= 9'd0;
        end else if (!enable) begin
            phase <= 3'd0;
            flag <= 2'd0;
            remain <= 8'd0;
            sum <= 9'd0;
        end else begin
            phase <= phase_next;
            flag <= flag_next;
            remain <= remain_next;
            sum <= sum_next;
        end
    end

endmodule
