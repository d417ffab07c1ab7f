`timescale 1ns/1ps

// Root gates against the armed state, on the stimulus of the design's own bench
package dte_gate_watch_pkg;

  localparam int GATES = 3;
  localparam string GATE_NAMES [GATES] = '{"u_log_gate", "u_copy_gate", "u_host_gate"};

  int bound [GATES] = '{0, 0, 0};
  longint edges [GATES] = '{0, 0, 0};

  // The gate that an instance path names. Flattened netlists keep the path in one escaped name,
  // so the name is looked for anywhere in the path rather than as one level of it.
  function automatic int gate_of(string path);
    for (int gate = 0; gate < GATES; gate++)
      for (int at = 0; at + GATE_NAMES[gate].len() <= path.len(); at++)
        if (path.substr(at, at + GATE_NAMES[gate].len() - 1) == GATE_NAMES[gate])
          return gate;
    return -1;
  endfunction

endpackage

// Bound into every root gate cell, so that RTL and netlists are watched alike
module dte_gate_watch (
  input logic gclk
);

  int gate = -1;

  initial begin
    gate = dte_gate_watch_pkg::gate_of($sformatf("%m"));
    if (gate >= 0)
      dte_gate_watch_pkg::bound[gate]++;
  end

  always @(posedge gclk)
    if (gate >= 0)
      dte_gate_watch_pkg::edges[gate]++;

endmodule

bind ICGx2_ASAP7_75t_R dte_gate_watch u_gate_watch (.gclk(GCLK));

module dte_gate_tb;
  import dte_ref_pkg::*;
  import dte_gate_watch_pkg::*;

  // Core cycles from the last reason to open until every gate must be shut. The host gate is the
  // slowest, as armed reaches its enable through armed_q, two synchronizer flops and the enable
  // flop; in the design's bench runs its last edge came five cycles after.
  localparam int SETTLE_CYCLES = 8;

  dte_tb bench ();

  longint quiet_cycles = 0;
  longint quiet_total = 0;
  longint edges_before [GATES] = '{0, 0, 0};
  longint edges_open [GATES] = '{0, 0, 0};
  longint edges_shut [GATES] = '{0, 0, 0};
  bit gates_checked = 1'b0;

  function automatic bit disarmed_and_quiet();
    if (bench.reference == null)
      return 1'b0;
    if (bench.reference.armed || bench.reference.passes.size() != 0)
      return 1'b0;
    if (bench.core_rst_n !== 1'b1 || bench.cxl_rst_n !== 1'b1 || bench.dev_wr_hold !== 1'b0)
      return 1'b0;
    return !(bench.cmd_valid && bench.cmd_data[63:60] == OP_ARM);
  endfunction

  // Sampled at the falling edge, after every gated rising edge of the cycle has been counted
  always @(negedge bench.core_clk) begin
    if (!gates_checked && bench.core_cycle == 2) begin
      gates_checked = 1'b1;
      for (int gate = 0; gate < GATES; gate++)
        if (bound[gate] != 1)
          fail($sformatf("gate watch: %0d cells found for %s, one expected", bound[gate], GATE_NAMES[gate]));
    end

    for (int gate = 0; gate < GATES; gate++) begin
      longint fresh;
      fresh = edges[gate] - edges_before[gate];
      edges_before[gate] = edges[gate];
      if (quiet_cycles < SETTLE_CYCLES) begin
        edges_open[gate] += fresh;
      end else if (fresh != 0) begin
        if (edges_shut[gate] == 0)
          fail($sformatf("gate watch: %s is open while disarmed (%0d cycles quiet)", GATE_NAMES[gate], quiet_cycles));
        edges_shut[gate] += fresh;
      end
    end

    if (disarmed_and_quiet()) begin
      quiet_cycles++;
      if (quiet_cycles > SETTLE_CYCLES)
        quiet_total++;
    end else begin
      quiet_cycles = 0;
    end
  end

  // The watch judges nothing unless every gate has opened and some quiet stretch was seen
  final begin
    for (int gate = 0; gate < GATES; gate++) begin
      $display("gate watch: %s %0d edges open, %0d while disarmed", GATE_NAMES[gate], edges_open[gate],
               edges_shut[gate]);
      if (edges_open[gate] == 0)
        $display("BENCH FAIL: gate watch: %s never opened, so its watch proves nothing", GATE_NAMES[gate]);
    end
    $display("gate watch: %0d disarmed cycles judged", quiet_total);
    if (quiet_total == 0)
      $display("BENCH FAIL: gate watch: no disarmed cycle was judged");
  end

endmodule
