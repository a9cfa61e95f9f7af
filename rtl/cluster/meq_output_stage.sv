// -----------------------------------------------------------------------------
// meq_output_stage.sv  Rounding, saturation and local estimate outputs
// -----------------------------------------------------------------------------

module meq_output_stage
  import meq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // Layer leaving the adder tree
  input  logic                              final_active,
  input  logic                              final_valid,
  input  logic [2:0]                        final_layer,
  input  logic [1:0][25:0]                  partial_real,
  input  logic [1:0][25:0]                  partial_imag,

  // Output registers
  output logic                              loc_valid,
  output logic [2:0]                        loc_layer,
  output logic [2*LOCAL_BITS-1:0]           loc_data
);

  localparam int PARTS      = 2;
  localparam int SUM_BITS   = 27;
  localparam int SHIFT      = 6;

  logic signed [SUM_BITS-1:0]   total_real;
  logic signed [SUM_BITS-1:0]   total_imag;
  logic [LOCAL_BITS-1:0]        estimate_real;
  logic [LOCAL_BITS-1:0]        estimate_imag;

  // ===========================================================================
  // Sum with the rounding half
  // ===========================================================================

  always_comb begin
    total_real = SUM_BITS'(1 << (SHIFT - 1));
    total_imag = SUM_BITS'(1 << (SHIFT - 1));
    for (int p = 0; p < PARTS; p++) begin
      total_real = total_real + SUM_BITS'($signed(partial_real[p]));
      total_imag = total_imag + SUM_BITS'($signed(partial_imag[p]));
    end
  end

  // ===========================================================================
  // Shift and saturation
  // ===========================================================================

  // The rounded sum fits exactly when the bits above the result's sign all
  // equal it, which is known from the top bits of the sum alone.
  function automatic logic [LOCAL_BITS-1:0] saturate(input logic [SUM_BITS-1:0] sum);
    logic [SUM_BITS-SHIFT-LOCAL_BITS:0] top;
    top = sum[SUM_BITS-1:SHIFT+LOCAL_BITS-1];
    if (top == '0 || top == '1) begin
      return sum[SHIFT +: LOCAL_BITS];
    end
    return {sum[SUM_BITS-1], {(LOCAL_BITS - 1){!sum[SUM_BITS-1]}}};
  endfunction

  assign estimate_real = saturate(total_real);
  assign estimate_imag = saturate(total_imag);

  // ===========================================================================
  // Output registers
  // ===========================================================================

  // A subband without a committed filter leaves with zero.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loc_valid <= 1'b0;
      loc_data  <= '0;
    end else begin
      loc_valid <= final_active;
      loc_data  <= (final_active && final_valid) ? {estimate_imag, estimate_real} : '0;
    end
    loc_layer <= final_layer;
  end

endmodule
