// Wraps the testbench and traces the design under test over one window of the run.
module power_harness;

  mielec_rop_tb bench ();

  // Only the bench and the design are traced, so the pragma must follow the instance.
  /* verilator tracing_off */
  string trace_file;
  real start_ns;
  real end_ns;

  // The trace opens at the window's start and the run stops at its end, because the
  // simulator keeps tracing after $dumpoff and the power tool reads the whole file.
  initial begin
    if ($value$plusargs("power_trace=%s", trace_file)) begin
      if (!$value$plusargs("power_start_ns=%f", start_ns) || !$value$plusargs("power_end_ns=%f", end_ns)) begin
        $display("POWER TRACE FAIL: window not given");
        $finish;
      end
      #(start_ns);
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("POWER TRACE END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
