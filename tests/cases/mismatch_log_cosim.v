`timescale 1ns/1ps
module mismatch_log_cosim;
  reg flip = 0;
  reg clk=0, rst_n=0; always #5 clk=~clk;
  reg cmp_valid; reg [11:0] cmp_line; reg [8:0] cmp_beat; reg [15:0] cmp_mask;
  reg [159:0] cmp_actual, cmp_expected; reg arm; reg [5:0] rd_index;
  wire [63:0] e0,e1; wire [7:0] c0,c1; wire f0,f1,a0,a1;
  mismatch_log_old u_before(.clk(clk),.rst_n(rst_n),.cmp_valid(cmp_valid),.cmp_line(cmp_line),.cmp_beat(cmp_beat),.cmp_mask(cmp_mask),.cmp_actual(cmp_actual),.cmp_expected(cmp_expected),.arm(arm),.rd_index(rd_index),.rd_entry(e0),.count(c0),.full(f0),.armed(a0));
  mismatch_log     u_after(.clk(clk),.rst_n(rst_n),.cmp_valid(cmp_valid),.cmp_line(cmp_line),.cmp_beat(cmp_beat),.cmp_mask(cmp_mask ^ {15'd0, flip}),.cmp_actual(cmp_actual),.cmp_expected(cmp_expected),.arm(arm),.rd_index(rd_index),.rd_entry(e1),.count(c1),.full(f1),.armed(a1));
  integer i, k, errors=0, fulls=0, bad=0;
  reg [15:0] m;
  initial begin
    if ($value$plusargs("bad=%d", bad)) ;
    {cmp_valid,cmp_line,cmp_beat,cmp_mask,cmp_actual,cmp_expected,arm,rd_index}=0;
    repeat(3) @(negedge clk); rst_n=1;
    for (i=0;i<100000;i=i+1) begin
      @(negedge clk);
      cmp_valid=$random; cmp_line=$random; cmp_beat=$random;
      k=$random & 7;
      m = (k==0) ? 16'hffff : (k<3) ? ($random & $random & $random) : (k<5) ? $random : 0;
      cmp_mask=m;
      for (k=0;k<5;k=k+1) begin cmp_actual[k*32+:32]=$random; cmp_expected[k*32+:32]=$random; end
      arm = (($random & 7)==0);
      rd_index=$random;
      flip = bad && (i % 1000) == 999;
      @(posedge clk); #1;
      if (f0) fulls=fulls+1;
      if ({e0,c0,f0,a0}!=={e1,c1,f1,a1} || u_before.entries !== u_after.entries) begin errors=errors+1; if (errors<5) $display("MISMATCH at %0d: %h %h %h %h", i, e0, e1, c0, c1); end
    end
    $display("cycles %0d full cycles %0d mismatches %0d %s", i, fulls, errors, errors ? "FAIL" : "PASS");
    $finish;
  end
endmodule
