// Testbench wrapper that writes the decoder's activity for the power run.
module twister_trace;

  twister_tb bench ();

  // The trace covers the whole run, reset and drain included, as the testbench's own timing does.
  string trace_file;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file))
      trace_file = "activity.saif";
    $dumpfile(trace_file);
    $dumpvars(0, bench.dut);
  end

endmodule
