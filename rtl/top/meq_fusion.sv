// -----------------------------------------------------------------------------
// meq_fusion.sv  Weighted sum of the four local estimates
// -----------------------------------------------------------------------------

module meq_fusion
  import meq_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,

  // Started vector, at the read request of layer 0
  input  logic                                read_start,
  input  logic [SUBBAND_BITS-1:0]             read_subband,
  input  logic                                read_sos,

  // Weight store
  output logic                                store_request,
  output logic [SUBBAND_BITS-1:0]             store_subband,
  output logic [2:0]                          store_layer,
  input  logic [WEIGHT_ENTRY_BITS-1:0]        store_entry,
  input  logic                                store_committed,

  // Partitions
  input  logic [CLUSTERS-1:0]                 loc_valid,
  input  logic [CLUSTERS*3-1:0]               loc_layer,
  input  logic [CLUSTERS*2*LOCAL_BITS-1:0]    loc_data,

  // Pins
  output logic                                out_valid,
  output logic                                out_sos,
  output logic [2:0]                          out_layer,
  output logic [OUTPUT_BITS-1:0]              out_data
);

  // Weight entries arrive five cycles after their request, together with
  // the local estimates of the same layer.
  localparam int STORE_LATENCY = 5;
  localparam int ROUND_SHIFT   = 11;

  // ===========================================================================
  // Layer sequence
  // ===========================================================================

  logic                    active;
  logic [2:0]              layer;
  logic [SUBBAND_BITS-1:0] subband;
  logic                    tick;
  logic [3:0]              wait_count;

  assign tick          = active && (wait_count == '0);
  assign store_request = read_start || tick;
  assign store_subband = read_start ? read_subband : subband;
  assign store_layer   = read_start ? 3'd0 : layer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active     <= 1'b0;
      layer      <= '0;
      wait_count <= '0;
    end else if (read_start) begin
      active     <= 1'b1;
      layer      <= 3'd1;
      wait_count <= 4'(LAYER_CYCLES - 1);
    end else if (active) begin
      if (wait_count != '0) begin
        wait_count <= wait_count - 4'd1;
      end else begin
        wait_count <= 4'(LAYER_CYCLES - 1);
        layer      <= layer + 3'd1;
        active     <= layer != 3'(LAYERS - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      subband <= read_subband;
    end
  end

  // ===========================================================================
  // Control alongside the store read
  // ===========================================================================

  logic [STORE_LATENCY-1:0] request_valid;
  logic [STORE_LATENCY-1:0] request_sos;
  logic [2:0]               request_layer [STORE_LATENCY];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[STORE_LATENCY-2:0], store_request};
    end
  end

  always_ff @(posedge clk) begin
    request_sos      <= {request_sos[STORE_LATENCY-2:0], read_start && read_sos};
    request_layer[0] <= store_layer;
    for (int d = 1; d < STORE_LATENCY; d++) begin
      request_layer[d] <= request_layer[d-1];
    end
  end

  // ===========================================================================
  // Local estimates from the partitions
  // ===========================================================================

  logic [CLUSTERS-1:0]              local_valid;
  logic [2:0]                       local_layer [CLUSTERS];
  logic signed [LOCAL_BITS-1:0]     local_i     [CLUSTERS];
  logic signed [LOCAL_BITS-1:0]     local_q     [CLUSTERS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_valid <= '0;
    end else begin
      local_valid <= loc_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      local_layer[c] <= loc_layer[3*c +: 3];
      local_i[c]     <= loc_data[2*LOCAL_BITS*c +: LOCAL_BITS];
      local_q[c]     <= loc_data[2*LOCAL_BITS*c + LOCAL_BITS +: LOCAL_BITS];
    end
  end

  // ===========================================================================
  // Partial products
  // ===========================================================================

  // The 12-bit weight is taken in three 4-bit digits to keep each stage short.
  localparam int DIGITS     = 3;
  localparam int DIGIT_BITS = WEIGHT_BITS / DIGITS;

  logic signed [LOCAL_BITS+DIGIT_BITS:0] partial_i [CLUSTERS][DIGITS];
  logic signed [LOCAL_BITS+DIGIT_BITS:0] partial_q [CLUSTERS][DIGITS];

  logic                     partial_valid;
  logic                     partial_sos;
  logic [2:0]               partial_layer;
  logic                     partial_committed;
  logic [VARIANCE_BITS-1:0] partial_variance;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int d = 0; d < DIGITS; d++) begin
        logic signed [DIGIT_BITS:0] digit;
        digit = $signed({1'b0, store_entry[WEIGHT_BITS*c + DIGIT_BITS*d +: DIGIT_BITS]});
        partial_i[c][d] <= local_i[c] * digit;
        partial_q[c][d] <= local_q[c] * digit;
      end
    end
    partial_sos       <= request_sos[STORE_LATENCY-1];
    partial_layer     <= request_layer[STORE_LATENCY-1];
    partial_committed <= store_committed;
    partial_variance  <= store_entry[WEIGHT_ENTRY_BITS-1 -: VARIANCE_BITS];
  end

  // ===========================================================================
  // Products
  // ===========================================================================

  logic signed [27:0] full_i [CLUSTERS];
  logic signed [27:0] full_q [CLUSTERS];

  logic                     full_valid;
  logic                     full_sos;
  logic [2:0]               full_layer;
  logic                     full_committed;
  logic [VARIANCE_BITS-1:0] full_variance;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      full_i[c] <= (28'(partial_i[c][2]) <<< (2 * DIGIT_BITS)) + (28'(partial_i[c][1]) <<< DIGIT_BITS)
                 + 28'(partial_i[c][0]);
      full_q[c] <= (28'(partial_q[c][2]) <<< (2 * DIGIT_BITS)) + (28'(partial_q[c][1]) <<< DIGIT_BITS)
                 + 28'(partial_q[c][0]);
    end
    full_sos       <= partial_sos;
    full_layer     <= partial_layer;
    full_committed <= partial_committed;
    full_variance  <= partial_variance;
  end

  // ===========================================================================
  // Sum with the rounding constant
  // ===========================================================================

  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;

  logic                     sum_valid;
  logic                     sum_sos;
  logic [2:0]               sum_layer;
  logic                     sum_committed;
  logic [VARIANCE_BITS-1:0] sum_variance;

  always_ff @(posedge clk) begin
    sum_i <= 30'(full_i[0]) + 30'(full_i[1]) + 30'(full_i[2]) + 30'(full_i[3])
           + 30'(1 << (ROUND_SHIFT - 1));
    sum_q <= 30'(full_q[0]) + 30'(full_q[1]) + 30'(full_q[2]) + 30'(full_q[3])
           + 30'(1 << (ROUND_SHIFT - 1));
    sum_sos       <= full_sos;
    sum_layer     <= full_layer;
    sum_committed <= full_committed;
    sum_variance  <= full_variance;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      full_valid    <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      partial_valid <= request_valid[STORE_LATENCY-1];
      full_valid    <= partial_valid;
      sum_valid     <= full_valid;
    end
  end

  // ===========================================================================
  // Saturation and output registers
  // ===========================================================================

  function automatic logic [LOCAL_BITS-1:0] saturate(logic signed [29:0] sum);
    logic signed [18:0] shifted;
    shifted = 19'(sum >>> ROUND_SHIFT);
    if (shifted > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -19'sd32768) begin
      return 16'h8000;
    end
    return shifted[LOCAL_BITS-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sos   <= sum_valid && sum_sos;
    out_layer <= sum_layer;
    if (sum_committed) begin
      out_data <= {sum_variance, saturate(sum_q), saturate(sum_i)};
    end else begin
      out_data <= {VARIANCE_INVALID, 32'd0};
    end
  end

endmodule
