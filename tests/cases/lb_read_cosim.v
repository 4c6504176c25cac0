`timescale 1ns/1ps
module lb_read_cosim;
  reg clk = 0;
  reg rst_n = 0;
  always #5 clk = ~clk;
  reg run, run_start, ready_valid, ready_bank, start_valid, start_bank, abort_valid, beat_ready;
  reg [10:0] ready_index, abort_index;
  reg [319:0] rd_data;
  reg flip = 0;
  wire [9:0] en0, en1;
  wire [99:0] addr0, addr1;
  wire v0, v1, p0, p1, e0, e1, av0, av1, ea0, ea1, b0, b1;
  wire [159:0] d0, d1;
  wire [11:0] l0, l1;
  wire [8:0] i0, i1;
  wire [10:0] ai0, ai1;
  lb_read_old u_before(.clk(clk), .rst_n(rst_n), .run(run), .run_start(run_start), .ready_valid(ready_valid), .ready_bank(ready_bank),
    .ready_index(ready_index), .start_valid(start_valid), .start_bank(start_bank), .abort_valid(abort_valid), .abort_index(abort_index),
    .rd_en(en0), .rd_addr(addr0), .rd_data(rd_data), .beat_valid(v0), .beat_ready(beat_ready), .beat_data(d0), .beat_line(l0),
    .beat_index(i0), .beat_parity(p0), .beat_end(e0), .abandon_valid(av0), .abandon_index(ai0), .ev_abandon(ea0), .busy(b0));
  lb_read u_after(.clk(clk), .rst_n(rst_n), .run(run), .run_start(run_start), .ready_valid(ready_valid), .ready_bank(ready_bank),
    .ready_index(ready_index), .start_valid(start_valid), .start_bank(start_bank), .abort_valid(abort_valid), .abort_index(abort_index),
    .rd_en(en1), .rd_addr(addr1), .rd_data(rd_data ^ {319'd0, flip}), .beat_valid(v1), .beat_ready(beat_ready), .beat_data(d1), .beat_line(l1),
    .beat_index(i1), .beat_parity(p1), .beat_end(e1), .abandon_valid(av1), .abandon_index(ai1), .ev_abandon(ea1), .busy(b1));
  integer cycle, k, errors = 0, pops = 0, bad = 0;
  initial begin
    if ($value$plusargs("bad=%d", bad)) ;
    {run, run_start, ready_valid, ready_bank, start_valid, start_bank, abort_valid, beat_ready, ready_index, abort_index, rd_data} = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    for (cycle = 0; cycle < 100000; cycle = cycle + 1) begin
      @(negedge clk);
      run = ($random & 255) != 0;
      run_start = ($random & 1023) == 0;
      ready_valid = ($random & 63) == 0;
      ready_bank = $random;
      ready_index = $random;
      start_valid = ($random & 63) == 0;
      start_bank = $random;
      abort_valid = ($random & 2047) == 0;
      abort_index = ready_index;
      beat_ready = ($random & 3) != 0;
      for (k = 0; k < 10; k = k + 1) rd_data[k*32 +: 32] = $random;
      flip = bad && (cycle % 1000) == 999;
      @(posedge clk);
      #1;
      if (v0 & beat_ready) pops = pops + 1;
      if ({en0, addr0, v0, d0, l0, i0, p0, e0, av0, ai0, ea0, b0} !== {en1, addr1, v1, d1, l1, i1, p1, e1, av1, ai1, ea1, b1}) begin
        errors = errors + 1;
        if (errors < 5) $display("MISMATCH at %0d: valid %b %b data %h %h", cycle, v0, v1, d0, d1);
      end
    end
    $display("cycles %0d beats %0d mismatches %0d %s", cycle, pops, errors, errors ? "FAIL" : "PASS");
    $finish;
  end
endmodule
