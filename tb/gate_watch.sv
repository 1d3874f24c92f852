// Kit clock gate cell for the gate-watch bench

`timescale 1ns/1ps

// The cell's Liberty function, as sign-off models it, and a note of the
// time of each edge that the gate passes, under its instance path. The
// flattened copy that the mutant check simulates prints the same path.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latched;
  int index;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

  // Enrol under the instance path
  initial index = tmr_gate_pkg::enrol($sformatf("%m"));

  // Note each edge let through
  always @(posedge CLK) begin
    if (enable_latched) tmr_gate_pkg::gate_open[index] = $realtime;
  end

endmodule
