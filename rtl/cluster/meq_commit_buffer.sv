// -----------------------------------------------------------------------------
// meq_commit_buffer.sv  Two solved filter images awaiting commit
// -----------------------------------------------------------------------------

module meq_commit_buffer import meq_pkg::*; (
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         test_mode,

  // Fill from the filter stage
  output logic                                         free,
  input  logic                                         fill_start,
  input  logic [SUBBAND_BITS-1:0]                      fill_subband,
  input  logic [7:0][VARIANCE_BITS-1:0]                fill_variance,
  input  logic                                         coefficient_shift,
  input  logic [1:0]                                   coefficient_group,
  input  logic [COEFFICIENT_BITS-1:0]                  coefficient_data,
  input  logic                                         fill_done,

  // Variance reports
  output logic                                         var_valid,
  output logic [SUBBAND_BITS-1:0]                      var_subband,
  output logic [2:0]                                   var_layer,
  output logic [VARIANCE_BITS-1:0]                     var_data,

  // Images
  output logic [COMMIT_BUFFERS-1:0]                    buffer_full,
  output logic [COMMIT_BUFFERS-1:0][SUBBAND_BITS-1:0]  buffer_subband,
  output logic                                         buffer_oldest,
  output logic [COMMIT_BUFFERS-1:0][FILTER_IMAGE_BITS-1:0] buffer_image,
  input  logic [COMMIT_BUFFERS-1:0]                    buffer_release
);

  // ===========================================================================
  // Buffer state
  // ===========================================================================

  logic       filling;
  logic       target;
  logic       chosen;
  logic [1:0] available;
  logic [3:0] report_count;
  logic       report_buffer;

  // A buffer whose variances are still being reported is not refilled, even
  // if it has already been released.
  always_comb begin
    available = ~buffer_full;
    if (report_count != 4'd0) begin
      available[report_buffer] = 1'b0;
    end
  end

  assign chosen = !available[0];
  assign free   = !filling && (available != 2'b00);

  logic [1:0] full_after_release;

  assign full_after_release = buffer_full & ~buffer_release;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filling       <= 1'b0;
      target        <= 1'b0;
      buffer_full   <= '0;
      buffer_oldest <= 1'b0;
    end else begin
      buffer_full <= full_after_release;
      if (buffer_release[buffer_oldest]) begin
        buffer_oldest <= !buffer_oldest;
      end
      if (fill_start) begin
        filling <= 1'b1;
        target  <= chosen;
      end
      if (fill_done) begin
        filling             <= 1'b0;
        buffer_full[target] <= 1'b1;
        buffer_oldest       <= full_after_release[!target] ? !target : target;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      buffer_subband[chosen] <= fill_subband;
    end
  end

  // ===========================================================================
  // Coefficient chains and variances, one clock gate each
  // ===========================================================================

  // Chain g of a buffer takes the coefficients of antennas 4g to 4g + 3 in
  // the order the filter stage makes them: layer, antenna, I then Q. After
  // 64 shifts layer u lies at bits 80u to 80u + 79.
  //
  // Odd ten-bit stages hold their coefficient inverted, so that each stage
  // loads the inverted output of the next one and the chain needs no
  // inverters between its registers.
  localparam logic [639:0] ODD_STAGES = {32{{10{1'b1}}, {10{1'b0}}}};

  logic [COMMIT_BUFFERS-1:0][127:0] variance_word;

  for (genvar b = 0; b < COMMIT_BUFFERS; b++) begin : g_buffer
    logic [127:0]      variance_value;
    logic              variance_clk;
    logic [3:0][639:0] chain_value;

    for (genvar g = 0; g < 4; g++) begin : g_chain
      logic [639:0] chain;
      logic         chain_clk;

      meq_clock_gate u_chain_gate (
        .clk       (clk),
        .enable    ((coefficient_shift && filling && (target == b) && (coefficient_group == g)) || !reset_n),
        .test_mode (test_mode),
        .gated_clk (chain_clk)
      );

      always_ff @(posedge chain_clk) begin
        chain <= ~{coefficient_data, chain[639:10]};
      end

      assign chain_value[g] = chain ^ ODD_STAGES;
    end

    meq_clock_gate u_variance_gate (
      .clk       (clk),
      .enable    ((fill_start && (chosen == b)) || !reset_n),
      .test_mode (test_mode),
      .gated_clk (variance_clk)
    );

    always_ff @(posedge variance_clk) begin
      variance_value <= fill_variance;
    end

    for (genvar u = 0; u < 8; u++) begin : g_layer
      for (genvar g = 0; g < 4; g++) begin : g_group
        assign buffer_image[b][320 * u + 80 * g +: 80] = chain_value[g][80 * u +: 80];
      end
    end

    assign buffer_image[b][FILTER_IMAGE_BITS-1:2560] = variance_value;
    assign variance_word[b]                          = variance_value;
  end

  // ===========================================================================
  // Variance report of a completed image
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_count <= '0;
      var_valid    <= 1'b0;
    end else begin
      var_valid <= (report_count != 4'd0);
      if (fill_done) begin
        report_count <= 4'd8;
      end else if (report_count != 4'd0) begin
        report_count <= report_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    var_layer <= 3'(4'd8 - report_count);
    if (fill_done) begin
      report_buffer <= target;
    end
  end

  assign var_subband = buffer_subband[report_buffer];
  assign var_data    = variance_word[report_buffer][16 * var_layer +: 16];

endmodule
