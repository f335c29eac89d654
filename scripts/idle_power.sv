// Value-change dump of the design under test over one time window of a bench run
`timescale 1ns/1ps

module power_window;
  // Left out of the dump: OpenSTA's read_vcd takes an identifier code that
  // begins with '#' after a real value ("r6408 #'1") for a time stamp and
  // stops with "Error: stoll", and these reals get such codes as the
  // design's signal count moves.
  /* verilator tracing_off */
  real from_ns;
  real to_ns;
  string file;
  /* verilator tracing_on */

  // The run stops at the end of the window, so that the dump's last time
  // stamp is the window's end and no $dumpoff adds unknowns to every net.
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_vcd=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, emulator_core_tb.dut);
      $display("power window: dump from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power window: dump to %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule

bind emulator_core_tb power_window power_window ();
