`timescale 1ns/1ps

// Second top beside dte_tb: dumps the netlist's nets over one window, then ends the run
module dte_power_tb;
  real from_ns;
  real to_ns;
  string dump_file;

  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
        || !$value$plusargs("activity_file=%s", dump_file))
      $fatal(1, "activity window needs +activity_from_ns, +activity_to_ns and +activity_file");
    if (to_ns <= from_ns)
      $fatal(1, "activity window ends before it starts");
    $dumpfile(dump_file);

    // Nets of the netlist's top only, since the power tool spreads each net's activity to its pins
    #(from_ns);
    $dumpvars(1, dte_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("activity window closed at %.1f ns", $realtime);
    $finish;
  end
endmodule
