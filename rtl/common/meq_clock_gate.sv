// -----------------------------------------------------------------------------
// meq_clock_gate.sv  Latch-based clock gate with test enable
// -----------------------------------------------------------------------------

module meq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // The kit's integrated gate is instantiated so that simulation and the
  // netlist see the same latch behaviour at the clock edge.
  ICGx2_ASAP7_75t_L u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
