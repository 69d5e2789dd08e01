module cts_power_dump;

  vychegda_rpt_tb bench ();

  string dump_file;
  real start_ns;
  real end_ns;

  // The simulator writes on after $dumpoff, so the run ends at the end of the window, with the
  // bench's errors so far. Its verdict at the end is seen in a run without +power_dump.
  initial begin
    if ($value$plusargs("power_dump=%s", dump_file)) begin
      if (!$value$plusargs("power_start_ns=%f", start_ns) || !$value$plusargs("power_end_ns=%f", end_ns))
        $fatal(1, "power_dump: +power_start_ns and +power_end_ns must be given");
      if (end_ns <= start_ns)
        $fatal(1, "power_dump: the window from %0.3f to %0.3f ns holds no time", start_ns, end_ns);
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("power_dump: on at %0.3f ns", $realtime);
      #(end_ns - start_ns);
      $dumpflush;
      if (vrpt_model_pkg::errors != 0)
        $fatal(1, "power_dump: the bench counted %0d errors by %0.3f ns", vrpt_model_pkg::errors, $realtime);
      $display("power_dump: off at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
