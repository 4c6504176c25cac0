module link_anc_step (
    input      [2:0] phase_in,
    input      [1:0] flag_in,
    input      [7:0] remain_in,
    input      [8:0] sum_in,
    input      [9:0] word,
    output reg [2:0] phase_out,
    output reg [1:0] flag_out,
    output reg [7:0] remain_out,
    output reg [8:0] sum_out,
    output reg       error
);

    localparam SEARCH   = 3'd0;
    localparam DID      = 3'd1;
    localparam SDID     = 3'd2;
    localparam COUNT    = 3'd3;
    localparam USER     = 3'd4;
    localparam CHECKSUM = 3'd5;

    wire [8:0] sum_added;

    assign sum_added = sum_in + word[8:0];

    always @* begin
        phase_out = phase_in;
        flag_out = 2'd0;
        remain_out = remain_in;
        sum_out = sum_in;
        error = 1'b0;

        case (phase_in)
            SEARCH: begin
                if (word == 10'h000)
                    flag_out = 2'd1;
                else if ((word == 10'h3FF) && (flag_in == 2'd1))
                    flag_out = 2'd2;
                else if ((word == 10'h3FF) && (flag_in == 2'd2))
                    phase_out = DID;
            end
            DID: begin
                sum_out = word[8:0];
                phase_out = SDID;
            end
            SDID: begin
                sum_out = sum_added;
                phase_out = COUNT;
            end
            COUNT: begin
                sum_out = sum_added;
                remain_out = word[7:0];
                if (word[7:0] == 8'd0)
                    phase_out = CHECKSUM;
                else
                    phase_out = USER;
            end
            USER: begin
                sum_out = sum_added;
                remain_out = remain_in - 8'd1;
                if (remain_in == 8'd1)
                    phase_out = CHECKSUM;
            end
            CHECKSUM: begin
                error = word != {~sum_in[8], sum_in};
                phase_out = SEARCH;
            end
            default: begin
                phase_out = SEARCH;
            end
        endcase
    end

endmodule
