// ============================================================================
// idle_power_tb.v
// Activity window around the top-level testbench
// ============================================================================

`timescale 1ns/1ps

module idle_power_tb;

  psd_tb bench ();

  // Activity is counted from +dump_from_ns, and the run ends 1 ns after
  // +dump_to_ns, once the testbench has printed the window it ran.
  reg [8*256-1:0] dump_file;
  real            dump_from;
  real            dump_to;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from) || !$value$plusargs("dump_to_ns=%f", dump_to)) begin
        $display("idle_power: +dump_from_ns and +dump_to_ns are needed with +dump_file");
        $finish;
      end
      #(dump_from);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("idle_power: activity from %0.1f ns", $realtime);
      #(dump_to - dump_from + 1.0);
      $display("idle_power: activity to %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
