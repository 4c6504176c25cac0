module link_prefetch (
    input             clk,
    input             rst_n,
    input             clear,
    input             in_valid,
    input      [52:0] in_entry,
    input             pop,
    input             flush,
    output reg        head_valid,
    output     [52:0] head,
    output reg [3:0]  count,
    output            remove
);

    reg  [423:0] store;
    reg          pop_taken;
    reg          flush_taken;
    reg          flushing;

    reg  [423:0] store_next;
    reg  [3:0]   count_next;
    reg          flushing_next;
    wire [3:0]   tail;
    integer      slot;

    // slot 0 is the head and drives the outputs directly
    assign head = store[52:0];

    // pop and flush are taken at the end of the cycle they are issued
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_taken <= 1'b0;
            flush_taken <= 1'b0;
        end else if (clear) begin
            pop_taken <= 1'b0;
            flush_taken <= 1'b0;
        end else begin
            pop_taken <= pop;
            flush_taken <= flush;
        end
    end

    // A flush ends as soon as a line start reaches slot 0, so the head is
    // never a line start while flushing and one entry leaves per cycle.
    assign remove = (count != 4'd0) & (pop_taken | flush_taken | flushing);
    assign tail = count - {3'd0, remove};

    always @* begin
        if (remove)
            store_next = {53'd0, store[423:53]};
        else
            store_next = store;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (in_valid && (tail == slot[3:0]))
                store_next[slot * 53 +: 53] = in_entry;
        end
        count_next = tail + {3'd0, in_valid};
        flushing_next = (flushing | flush_taken) & ~((count_next != 4'd0) & store_next[40]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store <= 424'd0;
            count <= 4'd0;
            flushing <= 1'b0;
            head_valid <= 1'b0;
        end else if (clear) begin
            store <= 424'd0;
            count <= 4'd0;
            flushing <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            store <= store_next;
            count <= count_next;
            flushing <= flushing_next;
            head_valid <= (count_next != 4'd0) & ~flushing_next;
        end
    end

endmodule
