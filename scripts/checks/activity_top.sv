`timescale 1ns / 1ps

module activity_top;

  dasyure_eq_tb bench ();

  // ACTIVITY WINDOW
  // Recording starts at the window's first time and the run ends at its last.
  string  path;
  longint from_ns;
  longint to_ns;

  initial begin
    if (!$value$plusargs("activity=%s", path) || !$value$plusargs("window_from_ns=%d", from_ns)
        || !$value$plusargs("window_to_ns=%d", to_ns) || to_ns <= from_ns) begin
      $display("ACTIVITY FAIL: +activity, +window_from_ns and +window_to_ns are needed");
      $finish;
    end
    #(from_ns);
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    $display("ACTIVITY FROM %0d", longint'($realtime));
    #(to_ns - from_ns);
    $display("ACTIVITY TO %0d", longint'($realtime));
    $finish;
  end

endmodule
