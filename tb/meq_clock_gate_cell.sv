// -----------------------------------------------------------------------------
// meq_clock_gate_cell.sv  Behavioural model of the kit's clock gate
// -----------------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled <= ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
