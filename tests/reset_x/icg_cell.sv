// Clock gate cell model

`timescale 1ns/1ps

package icg_watch;

  int unknown_edges = 0;

  function automatic void note_unknown_edge(string name);
    if (unknown_edges < 5) begin
      $display("gate %s: clock edge with an unknown enable at %0.1f ns", name, $realtime);
    end
    unknown_edges = unknown_edges + 1;
  endfunction

endpackage

module ICGx1_ASAP7_75t_L
  import icg_watch::*;
(
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Follow the enables while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end
  end

  // Keep the gate closed while its enable is unknown
  // A gated clock going from 0 to x is a rising edge to the simulator, so the
  // flops behind the gate would load and hide the unknown state they keep in
  // silicon. The testbench fails on any such edge once the resets are released.
  assign GCLK = CLK & (enable_latch === 1'b1);

  // Count rising edges with an unknown enable
  always @(posedge CLK) begin
    if ($isunknown(enable_latch)) begin
      note_unknown_edge($sformatf("%m"));
    end
  end

endmodule
