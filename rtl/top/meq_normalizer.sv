// -----------------------------------------------------------------------------
// meq_normalizer.sv  Fusion weights of solved subbands and commit placement
// -----------------------------------------------------------------------------

module meq_normalizer
  import meq_pkg::*;
#(
  // Cycles from the commit decision to the weight write request
  parameter int WRITE_DELAY = 8
)(
  input  logic                                clk,
  input  logic                                reset_n,

  // Variance reports from the partitions
  input  logic [CLUSTERS-1:0]                 var_valid,
  input  logic [CLUSTERS*SUBBAND_BITS-1:0]    var_subband,
  input  logic [CLUSTERS*3-1:0]               var_layer,
  input  logic [CLUSTERS*VARIANCE_BITS-1:0]   var_data,

  // Sample stream, in the decision cycle
  input  logic                                start,
  input  logic [SUBBAND_BITS-1:0]             start_subband,
  input  logic [SUBBAND_BITS-1:0]             next_subband,
  input  logic                                stream_idle,

  // Commits to the partitions
  output logic [CLUSTERS-1:0]                 cmt_valid,
  output logic [CLUSTERS*SUBBAND_BITS-1:0]    cmt_subband,

  // Weight store
  output logic                                write_start,
  output logic [SUBBAND_BITS-1:0]             write_subband,
  output logic [LAYERS*WEIGHT_ENTRY_BITS-1:0] write_data,
  input  logic                                write_done,

  output logic [15:0]                         commit_count
);

  localparam int ENTRIES    = LAYERS * CLUSTERS;
  localparam int SLOTS      = 2;
  localparam int WEIGHT_MAX = 1 << 11;

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_FILLING,
    SLOT_READY,
    SLOT_WRITING
  } slot_state_t;

  // ===========================================================================
  // Report queues, one per partition
  // ===========================================================================

  logic [CLUSTERS-1:0]      report_valid;
  logic [SUBBAND_BITS-1:0]  report_subband [CLUSTERS];
  logic [2:0]               report_layer   [CLUSTERS];
  logic [VARIANCE_BITS-1:0] report_data    [CLUSTERS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= var_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      report_subband[c] <= var_subband[SUBBAND_BITS*c +: SUBBAND_BITS];
      report_layer[c]   <= var_layer[3*c +: 3];
      report_data[c]    <= var_data[VARIANCE_BITS*c +: VARIANCE_BITS];
    end
  end

  logic [VARIANCE_BITS-1:0]  queue_variance [CLUSTERS][COMMIT_BUFFERS][LAYERS];
  logic [SUBBAND_BITS-1:0]   queue_subband  [CLUSTERS][COMMIT_BUFFERS];
  logic [COMMIT_BUFFERS-1:0] queue_full     [CLUSTERS];
  logic [CLUSTERS-1:0]       queue_write;
  logic                      queue_read;
  logic                      queue_pop;
  logic [CLUSTERS-1:0]       queue_head;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_queue
    always_ff @(posedge clk) begin
      if (report_valid[c]) begin
        queue_variance[c][queue_write[c]][report_layer[c]] <= report_data[c];
        queue_subband[c][queue_write[c]]                   <= report_subband[c];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_full[c]  <= '0;
        queue_write[c] <= 1'b0;
      end else begin
        if (queue_pop) begin
          queue_full[c][queue_read] <= 1'b0;
        end
        if (report_valid[c] && (report_layer[c] == 3'(LAYERS - 1))) begin
          queue_full[c][queue_write[c]] <= 1'b1;
          queue_write[c]                <= !queue_write[c];
        end
      end
    end

    assign queue_head[c] = queue_full[c][queue_read];
  end

  // ===========================================================================
  // Pending slots
  // ===========================================================================

  slot_state_t                         slot_state   [SLOTS];
  logic [SUBBAND_BITS-1:0]             slot_subband [SLOTS];
  logic [LAYERS*WEIGHT_ENTRY_BITS-1:0] slot_data    [SLOTS];
  logic                                older;

  // ===========================================================================
  // Engine control
  // ===========================================================================

  // The reciprocal runs three passes over a subband: the 32 variances, the
  // eight sums, and the variances again. The second pass over the variances
  // gives each I_c once more, in the order of the weights, so the 32 values
  // need not be stored.
  logic       engine_busy;
  logic       engine_slot;
  logic       engine_start;
  logic       fill_slot;
  logic       weight_last;
  logic       feeding;
  logic       refeed;
  logic [4:0] feed_count;
  logic       sums_fed;
  logic [2:0] sum_feed;

  assign fill_slot    = slot_state[0] != SLOT_EMPTY;
  assign engine_start = !engine_busy && (queue_head == '1)
                     && ((slot_state[0] == SLOT_EMPTY) || (slot_state[1] == SLOT_EMPTY));
  assign queue_pop    = feeding && refeed && (feed_count == 5'(ENTRIES - 1));


  // ===========================================================================
  // Reciprocal, shared by the variances and their sums
  // ===========================================================================

  logic        recip_in_valid;
  logic [16:0] recip_in_value;
  logic        recip_out_valid;
  logic [4:0]  recip_out_shift;
  logic [16:0] recip_out_mantissa;

  logic [16:0]       sum_scaled [LAYERS];
  logic [3:0]        sum_shift  [LAYERS];
  logic [LAYERS-1:0] sum_ready;
  logic              feed_sum;

  assign feed_sum       = !feeding && engine_busy && !sums_fed && sum_ready[sum_feed];
  assign recip_in_valid = feeding || feed_sum;
  assign recip_in_value = feeding
    ? 17'(queue_variance[feed_count[1:0]][queue_read][feed_count[4:2]])
    : sum_scaled[sum_feed];

  meq_reciprocal u_reciprocal (
    .clk          (clk),
    .in_valid     (recip_in_valid),
    .in_value     (recip_in_value),
    .out_valid    (recip_out_valid),
    .out_shift    (recip_out_shift),
    .out_mantissa (recip_out_mantissa)
  );

  localparam int PASS_SUMS   = ENTRIES;
  localparam int PASS_WEIGHT = ENTRIES + LAYERS;

  logic       result_valid;
  logic [6:0] result_count;
  logic       result_inverse;
  logic       result_sum;
  logic       result_weight;
  logic [4:0] result_entry;
  logic [2:0] result_layer;

  assign result_valid   = recip_out_valid && engine_busy;
  assign result_inverse = result_valid && (result_count < 7'(PASS_SUMS));
  assign result_sum     = result_valid && (result_count >= 7'(PASS_SUMS)) && (result_count < 7'(PASS_WEIGHT));
  assign result_weight  = result_valid && (result_count >= 7'(PASS_WEIGHT));
  assign result_entry   = result_inverse ? result_count[4:0] : 5'(result_count - 7'(PASS_WEIGHT));
  assign result_layer   = 3'(result_count - 7'(PASS_SUMS));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_busy  <= 1'b0;
      engine_slot  <= 1'b0;
      feeding      <= 1'b0;
      refeed       <= 1'b0;
      feed_count   <= '0;
      sums_fed     <= 1'b0;
      sum_feed     <= '0;
      result_count <= '0;
      queue_read   <= 1'b0;
    end else begin
      if (engine_start) begin
        engine_busy  <= 1'b1;
        engine_slot  <= fill_slot;
        feeding      <= 1'b1;
        refeed       <= 1'b0;
        feed_count   <= '0;
        sums_fed     <= 1'b0;
        sum_feed     <= '0;
        result_count <= '0;
      end
      if (feeding) begin
        feed_count <= feed_count + 5'd1;
        if (feed_count == 5'(ENTRIES - 1)) begin
          feeding <= 1'b0;
        end
        if (queue_pop) begin
          queue_read <= !queue_read;
        end
      end
      if (feed_sum) begin
        sum_feed <= sum_feed + 3'd1;
        if (sum_feed == 3'(LAYERS - 1)) begin
          sums_fed <= 1'b1;
          feeding  <= 1'b1;
          refeed   <= 1'b1;
        end
      end
      if (result_valid) begin
        result_count <= result_count + 7'd1;
      end
      if (weight_last) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Inverse variances I = floor(m 2^(e - 5))
  // ===========================================================================

  logic [28:0] inverse_value;
  logic        inverse_valid;
  logic        inverse_weight;
  logic [4:0]  inverse_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inverse_valid  <= 1'b0;
      inverse_weight <= 1'b0;
    end else begin
      inverse_valid  <= result_inverse;
      inverse_weight <= result_weight;
    end
  end

  always_ff @(posedge clk) begin
    inverse_index <= result_entry;
    if (recip_out_shift >= 5'd5) begin
      inverse_value <= 29'(recip_out_mantissa) << (recip_out_shift - 5'd5);
    end else begin
      inverse_value <= 29'(recip_out_mantissa) >> (5'd5 - recip_out_shift);
    end
  end

  // ===========================================================================
  // Sum per layer and its scaling
  // ===========================================================================

  logic [29:0] total;
  logic        total_valid;
  logic [2:0]  total_layer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= inverse_valid && (inverse_index[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_valid) begin
      total       <= (inverse_index[1:0] == 2'd0) ? 30'(inverse_value) : total + 30'(inverse_value);
      total_layer <= inverse_index[4:2];
    end
  end

  // S' = floor(S / 2^k) with k = max(0, bits(S) - 17)
  logic [3:0] total_shift;

  always_comb begin
    total_shift = '0;
    for (int b = 17; b < 30; b++) begin
      if (total[b]) begin
        total_shift = 4'(b - 16);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || engine_start) begin
      sum_ready <= '0;
    end else if (total_valid) begin
      sum_ready[total_layer] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      sum_scaled[total_layer] <= 17'(total >> total_shift);
      sum_shift[total_layer]  <= total_shift;
    end
  end

  // ===========================================================================
  // Reciprocal of each sum and the fused variance
  // ===========================================================================

  logic [16:0] sum_mantissa [LAYERS];
  logic [4:0]  sum_exponent [LAYERS];

  always_ff @(posedge clk) begin
    if (result_sum) begin
      sum_mantissa[result_layer] <= recip_out_mantissa;
      sum_exponent[result_layer] <= recip_out_shift;
    end
  end

  // sigma2 = min(max(floor(m_s 2^(e_s - k - 5)), 1), 2^16 - 1)
  logic              fused_valid;
  logic [2:0]        fused_layer;
  logic [16:0]       fused_mantissa;
  logic signed [6:0] fused_exponent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fused_valid <= 1'b0;
    end else begin
      fused_valid <= result_sum;
    end
  end

  always_ff @(posedge clk) begin
    fused_layer    <= result_layer;
    fused_mantissa <= recip_out_mantissa;
    fused_exponent <= 7'(recip_out_shift) - 7'(sum_shift[result_layer]) - 7'sd5;
  end

  logic [27:0]              fused_scaled;
  logic [VARIANCE_BITS-1:0] fused_variance;

  always_comb begin
    if (fused_exponent >= 0) begin
      fused_scaled = 28'(fused_mantissa) << fused_exponent;
    end else begin
      fused_scaled = 28'(fused_mantissa) >> (-fused_exponent);
    end
    if (fused_scaled == '0) begin
      fused_variance = 16'd1;
    end else if (fused_scaled > 28'(VARIANCE_INVALID)) begin
      fused_variance = VARIANCE_INVALID;
    end else begin
      fused_variance = fused_scaled[VARIANCE_BITS-1:0];
    end
  end

  // ===========================================================================
  // Weights nu_c = min(rnd(I_c m_s, 22 + k - e_s), 2048)
  // ===========================================================================

  // Operands
  logic        operand_valid;
  logic [4:0]  operand_index;
  logic [28:0] operand_inverse;
  logic [16:0] operand_mantissa;
  logic [5:0]  operand_shift;

  always_ff @(posedge clk) begin
    operand_index    <= inverse_index;
    operand_inverse  <= inverse_value;
    operand_mantissa <= sum_mantissa[inverse_index[4:2]];
    operand_shift    <= 6'd22 + 6'(sum_shift[inverse_index[4:2]]) - 6'(sum_exponent[inverse_index[4:2]]);
  end

  // Partial products on three 6-bit digits of the mantissa
  logic [33:0] partial_high;
  logic [34:0] partial_middle;
  logic [34:0] partial_low;
  logic        partial_valid;
  logic [4:0]  partial_index;
  logic [5:0]  partial_shift;

  always_ff @(posedge clk) begin
    partial_high   <= operand_inverse * operand_mantissa[16:12];
    partial_middle <= operand_inverse * operand_mantissa[11:6];
    partial_low    <= operand_inverse * operand_mantissa[5:0];
    partial_index  <= operand_index;
    partial_shift  <= operand_shift;
  end

  // Product with the rounding constant
  logic [45:0] product;
  logic        product_valid;
  logic [4:0]  product_index;
  logic [5:0]  product_shift;

  always_ff @(posedge clk) begin
    product       <= {partial_high, 12'd0} + {5'd0, partial_middle, 6'd0} + 46'(partial_low)
                   + (46'd1 << (partial_shift - 6'd1));
    product_index <= partial_index;
    product_shift <= partial_shift;
  end

  logic [45:0]            product_scaled;
  logic [WEIGHT_BITS-1:0] weight;

  assign product_scaled = product >> product_shift;
  assign weight         = (product_scaled > 46'(WEIGHT_MAX)) ? WEIGHT_BITS'(WEIGHT_MAX)
                                                             : product_scaled[WEIGHT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= inverse_weight;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  assign weight_last = product_valid && (product_index == 5'(ENTRIES - 1));

  // ===========================================================================
  // Slot updates
  // ===========================================================================

  logic                    commit;
  logic                    commit_slot;
  logic                    job_slot;
  logic [WRITE_DELAY-1:0]  delay_commit;
  logic [WRITE_DELAY-1:0]  delay_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_state[0] <= SLOT_EMPTY;
      slot_state[1] <= SLOT_EMPTY;
      older         <= 1'b0;
    end else begin
      if (engine_start) begin
        slot_state[fill_slot] <= SLOT_FILLING;
        older                 <= (slot_state[!fill_slot] != SLOT_EMPTY) ? !fill_slot : fill_slot;
      end
      if (weight_last) begin
        slot_state[engine_slot] <= SLOT_READY;
      end
      if (commit) begin
        slot_state[commit_slot] <= SLOT_WRITING;
      end
      if (write_done) begin
        slot_state[job_slot] <= SLOT_EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      slot_subband[fill_slot] <= queue_subband[0][queue_read];
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int u = 0; u < LAYERS; u++) begin
        if (fused_valid && (engine_slot == 1'(s)) && (fused_layer == 3'(u))) begin
          slot_data[s][WEIGHT_ENTRY_BITS*u + WEIGHT_BITS*CLUSTERS +: VARIANCE_BITS] <= fused_variance;
        end
        for (int c = 0; c < CLUSTERS; c++) begin
          if (product_valid && (engine_slot == 1'(s)) && (product_index == 5'(CLUSTERS*u + c))) begin
            slot_data[s][WEIGHT_ENTRY_BITS*u + WEIGHT_BITS*c +: WEIGHT_BITS] <= weight;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Commit placement
  // ===========================================================================

  // A vector of s blocks s when it is being started or is the next one in
  // the configured order. Two copies of one subband commit oldest first.
  logic [SLOTS-1:0] allowed;
  logic [4:0]       commit_gap;

  for (genvar i = 0; i < SLOTS; i++) begin : g_allowed
    logic twin_first;
    logic clear_of_stream;

    assign twin_first = (slot_state[1-i] == SLOT_READY) && (older == 1'(1 - i))
                     && (slot_subband[1-i] == slot_subband[i]);
    assign clear_of_stream = start ? ((slot_subband[i] != start_subband) && (slot_subband[i] != next_subband))
                                   : stream_idle;
    assign allowed[i] = (slot_state[i] == SLOT_READY) && !twin_first && clear_of_stream
                     && (commit_gap == '0);
  end

  assign commit      = allowed != '0;
  assign commit_slot = allowed[older] ? older : !older;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_gap   <= '0;
      commit_count <= '0;
    end else if (commit) begin
      commit_gap   <= 5'(VECTOR_CYCLES - 1);
      commit_count <= commit_count + 16'd1;
    end else if (commit_gap != '0) begin
      commit_gap <= commit_gap - 5'd1;
    end
  end

  // Two stages along the strip, in step with smp_start
  logic                    strip_valid;
  logic [SUBBAND_BITS-1:0] strip_subband;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strip_valid <= 1'b0;
    end else begin
      strip_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    strip_subband <= slot_subband[commit_slot];
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_commit
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        cmt_valid[c] <= 1'b0;
      end else begin
        cmt_valid[c] <= strip_valid;
      end
    end

    always_ff @(posedge clk) begin
      cmt_subband[SUBBAND_BITS*c +: SUBBAND_BITS] <= strip_subband;
    end
  end

  // ===========================================================================
  // Weight write after the array-to-fusion delay
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_commit <= '0;
    end else begin
      delay_commit <= {delay_commit[WRITE_DELAY-2:0], commit};
    end
  end

  always_ff @(posedge clk) begin
    delay_slot <= {delay_slot[WRITE_DELAY-2:0], commit_slot};
    if (write_start) begin
      job_slot <= delay_slot[WRITE_DELAY-1];
    end
  end

  assign write_start   = delay_commit[WRITE_DELAY-1];
  assign write_subband = slot_subband[delay_slot[WRITE_DELAY-1]];
  assign write_data    = slot_data[job_slot];

endmodule
