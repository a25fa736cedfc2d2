`timescale 1ns/1ps

module rxslot_activity;

  dpd_tx_tb dpd_tx_tb ();

  real   start_ns;
  real   end_ns;
  string file;

  // The SAIF writer of Verilator ignores $dumpoff, so the run ends with the window and the trace
  // closes at $finish.
  initial begin
    if ($value$plusargs("activity_start_ns=%f", start_ns) && $value$plusargs("activity_end_ns=%f", end_ns)) begin
      if (!$value$plusargs("activity_file=%s", file)) begin
        file = "activity.saif";
      end
      #(start_ns * 1.0ns);
      $dumpfile(file);
      $dumpvars(1, dpd_tx_tb.dut);
      $display("ACTIVITY start_ns %0d", int'($realtime / 1.0ns));
      #((end_ns - start_ns) * 1.0ns);
      $display("ACTIVITY end_ns %0d", int'($realtime / 1.0ns));
      $finish;
    end
  end

endmodule
