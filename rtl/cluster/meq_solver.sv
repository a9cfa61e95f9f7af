// -----------------------------------------------------------------------------
// meq_solver.sv  Three-stage LDL solver with the pivot reciprocal
// -----------------------------------------------------------------------------

module meq_solver import meq_pkg::*; (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   test_mode,

  // Regularized Gram entries
  output logic                                   load_ready,
  input  logic                                   load_valid,
  input  logic [5:0]                             load_index,
  input  logic [35:0]                            load_value,
  input  logic                                   load_last,
  input  logic [2:0]                             load_slot,

  // Regularization of every staging slot
  input  logic [STAGING_SLOTS-1:0][RHO_BITS-1:0] slot_rho,

  // Staging slot reads of the filter stage
  output logic                                   read_request,
  output logic [2:0]                             read_slot,
  output logic [3:0]                             read_word,
  input  logic                                   read_grant,
  input  logic                                   read_valid,
  input  logic [255:0]                           read_data,
  output logic                                   slot_release,

  // Commit buffer
  input  logic                                   buffer_free,
  output logic                                   fill_start,
  output logic [2:0]                             fill_slot,
  output logic [7:0][VARIANCE_BITS-1:0]          fill_variance,
  output logic                                   coefficient_shift,
  output logic [1:0]                             coefficient_group,
  output logic [COEFFICIENT_BITS-1:0]            coefficient_data,
  output logic                                   fill_done
);

  // ===========================================================================
  // Reciprocal, shared by the pivots and 1/mu; pivots go first
  // ===========================================================================

  logic        factor_request;
  logic [16:0] factor_value;
  logic        factor_grant;
  logic        inverse_request;
  logic [16:0] inverse_value;
  logic        inverse_grant;
  logic        recip_valid;
  logic [4:0]  recip_shift;
  logic [16:0] recip_mantissa;

  logic [RECIPROCAL_LATENCY-1:0] factor_owner;
  logic [RECIPROCAL_LATENCY-1:0] inverse_owner;

  assign factor_grant  = factor_request;
  assign inverse_grant = inverse_request && !factor_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      factor_owner  <= '0;
      inverse_owner <= '0;
    end else begin
      factor_owner  <= {factor_owner[RECIPROCAL_LATENCY-2:0], factor_grant};
      inverse_owner <= {inverse_owner[RECIPROCAL_LATENCY-2:0], inverse_grant};
    end
  end

  meq_reciprocal u_reciprocal (
    .clk          (clk),
    .in_valid     (factor_grant || inverse_grant),
    .in_value     (factor_grant ? factor_value : inverse_value),
    .out_valid    (recip_valid),
    .out_shift    (recip_shift),
    .out_mantissa (recip_mantissa)
  );

  // ===========================================================================
  // Factor
  // ===========================================================================

  logic                 factor_done;
  logic                 factor_take;
  logic [27:0][35:0]    lower_value;
  logic [7:0][16:0]     pivot_mantissa;
  logic [7:0][4:0]      pivot_shift;
  logic [2:0]           factor_slot;

  meq_factor u_factor (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .load_ready     (load_ready),
    .load_valid     (load_valid),
    .load_index     (load_index),
    .load_value     (load_value),
    .load_last      (load_last),
    .load_slot      (load_slot),
    .recip_request  (factor_request),
    .recip_value    (factor_value),
    .recip_grant    (factor_grant),
    .recip_result   (recip_valid && factor_owner[RECIPROCAL_LATENCY-1]),
    .recip_shift    (recip_shift),
    .recip_mantissa (recip_mantissa),
    .done           (factor_done),
    .take           (factor_take),
    .lower_value    (lower_value),
    .pivot_mantissa (pivot_mantissa),
    .pivot_shift    (pivot_shift),
    .slot           (factor_slot)
  );

  // ===========================================================================
  // Inverse
  // ===========================================================================

  logic                 inverse_done;
  logic [2:0]           inverse_slot;
  logic [27:0][39:0]    inverse_lower;
  logic [7:0][19:0]     inverse_diagonal;
  logic [7:0][22:0]     inverse_scale;

  meq_inverse u_inverse (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .factor_done    (factor_done),
    .take           (factor_take),
    .lower_value    (lower_value),
    .pivot_mantissa (pivot_mantissa),
    .pivot_shift    (pivot_shift),
    .factor_slot    (factor_slot),
    .slot           (inverse_slot),
    .rho            (slot_rho[inverse_slot]),
    .recip_request  (inverse_request),
    .recip_value    (inverse_value),
    .recip_grant    (inverse_grant),
    .recip_result   (recip_valid && inverse_owner[RECIPROCAL_LATENCY-1]),
    .recip_shift    (recip_shift),
    .recip_mantissa (recip_mantissa),
    .done           (inverse_done),
    .filter_take    (fill_start),
    .inverse_lower    (inverse_lower),
    .inverse_diagonal (inverse_diagonal),
    .inverse_scale  (inverse_scale),
    .variance       (fill_variance)
  );

  assign fill_slot = inverse_slot;

  // ===========================================================================
  // Filter
  // ===========================================================================

  meq_filter_stage u_filter (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .inverse_done      (inverse_done),
    .take              (fill_start),
    .inverse_lower     (inverse_lower),
    .inverse_diagonal  (inverse_diagonal),
    .inverse_scale     (inverse_scale),
    .inverse_slot      (inverse_slot),
    .read_request      (read_request),
    .read_slot         (read_slot),
    .read_word         (read_word),
    .read_grant        (read_grant),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .slot_release      (slot_release),
    .buffer_free       (buffer_free),
    .coefficient_shift (coefficient_shift),
    .coefficient_group (coefficient_group),
    .coefficient_data  (coefficient_data),
    .fill_done         (fill_done)
  );

endmodule
