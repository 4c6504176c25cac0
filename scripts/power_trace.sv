module power_trace;

    badajoz_tb bench ();

    string file;
    real stop_ns;

    initial begin
        if ($value$plusargs("trace_file=%s", file)) begin
            $dumpfile(file);
            $dumpvars(0, bench.dut);
        end

        // the activity file always covers the run from time zero, whatever
        // $dumpon says, so a window is taken as the difference of two runs
        // that stop apart
        if ($value$plusargs("trace_stop_ns=%f", stop_ns)) begin
            #(stop_ns);
            $display("trace stopped at %0.1f ns", $realtime);
            $finish;
        end
    end

endmodule
