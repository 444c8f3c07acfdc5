// Power window of a bench run

`timescale 1ns / 1ps

module power_window;

  real from_ns;
  real to_ns;
  string file;

  // Dump the design under test from the window's start, and end the run at its close
  initial begin
    if (!$value$plusargs("power_vcd=%s", file)) file = "power.vcd";
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, tsf_slice_tb.dut);
      $display("power_window: dumping from %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power_window: %s holds %0.1f to %0.1f ns", file, from_ns, $realtime);
      $finish;
    end
  end

endmodule
