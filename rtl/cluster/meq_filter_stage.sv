// -----------------------------------------------------------------------------
// meq_filter_stage.sv  Solver stage three: filters W = diag(q) P H^H
// -----------------------------------------------------------------------------

module meq_filter_stage import meq_pkg::*; (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,

  // P and 1/mu from the inverse stage
  input  logic                  inverse_done,
  output logic                  take,
  input  logic [27:0][39:0]     inverse_lower,
  input  logic [7:0][19:0]      inverse_diagonal,
  input  logic [7:0][22:0]      inverse_scale,
  input  logic [2:0]            inverse_slot,

  // Staging slot reads
  output logic                  read_request,
  output logic [2:0]            read_slot,
  output logic [3:0]            read_word,
  input  logic                  read_grant,
  input  logic                  read_valid,
  input  logic [255:0]          read_data,
  output logic                  slot_release,

  // Commit buffer
  input  logic                  buffer_free,
  output logic                  coefficient_shift,
  output logic [1:0]            coefficient_group,
  output logic [9:0]            coefficient_data,
  output logic                  fill_done
);

  function automatic logic [4:0] lower_index(input logic [2:0] row, input logic [2:0] column);
    return 5'((32'(row) * (32'(row) - 1)) / 2 + 32'(column));
  endfunction

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    COMPUTE,
    DRAIN
  } state_t;

  state_t     state;
  logic [1:0] group;
  logic [1:0] requested;
  logic [1:0] captured;
  logic [2:0] layer;
  logic [2:0] term;
  logic [4:0] drain_count;

  assign take = inverse_done && buffer_free && (state == IDLE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      group        <= '0;
      requested    <= '0;
      captured     <= '0;
      layer        <= '0;
      term         <= '0;
      drain_count  <= '0;
      slot_release <= 1'b0;
      fill_done    <= 1'b0;
    end else begin
      slot_release <= 1'b0;
      fill_done    <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state     <= LOAD;
            group     <= '0;
            requested <= '0;
            captured  <= '0;
          end
        end

        LOAD: begin
          if (read_request && read_grant) begin
            requested <= requested + 2'd1;
          end
          if (read_valid) begin
            captured <= captured + 2'd1;
            if (captured == 2'd2) begin
              state <= COMPUTE;
              layer <= '0;
              term  <= '0;
              if (group == 2'd3) begin
                slot_release <= 1'b1;
              end
            end
          end
        end

        COMPUTE: begin
          term <= term + 3'd1;
          if (term == 3'd7) begin
            layer <= layer + 3'd1;
            if (layer == 3'd7) begin
              requested <= '0;
              captured  <= '0;
              if (group == 2'd3) begin
                state       <= DRAIN;
                drain_count <= '0;
              end else begin
                state <= LOAD;
                group <= group + 2'd1;
              end
            end
          end
        end

        // Last coefficients leave the multiplier 15 cycles after the last issue
        DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == 5'd15) begin
            state     <= IDLE;
            fill_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign read_request = (state == LOAD) && (requested != 2'd3);
  assign read_word    = 4'(3 * 32'(group) + 32'(requested));

  always_ff @(posedge clk) begin
    if (take) begin
      read_slot <= inverse_slot;
    end
  end

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  logic gated_clk;
  logic clock_enable;
  logic store_clk;

  assign clock_enable = (state != IDLE) | ~reset_n;

  meq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // P and 1/mu are written only when the stage takes a subband.
  meq_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (take | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (store_clk)
  );

  logic [39:0] lower_store [28];
  logic [19:0] diagonal_store [8];
  logic [22:0] scale_store [8];

  always_ff @(posedge store_clk) begin
    for (int i = 0; i < 28; i++) begin
      lower_store[i] <= inverse_lower[i];
    end
    for (int i = 0; i < 8; i++) begin
      diagonal_store[i] <= inverse_diagonal[i];
    end
    for (int i = 0; i < 8; i++) begin
      scale_store[i] <= inverse_scale[i];
    end
  end

  // ===========================================================================
  // Four antennas of the group, words 3g .. 3g+2 of the slot
  // ===========================================================================

  logic [767:0] group_store;

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      case (captured)
        2'd0:    group_store[255:0]   <= read_data;
        2'd1:    group_store[511:256] <= read_data;
        default: group_store[767:512] <= read_data;
      endcase
    end
  end

  // ===========================================================================
  // Issue: P_uj times conj(h_aj) for the four antennas of the group
  // ===========================================================================

  logic        issue_valid;
  logic        issue_conj;
  logic [39:0] p_value;

  assign issue_valid = (state == COMPUTE);
  assign issue_conj  = (layer > term);
  // P_uj for u < j lies at lower index (j, u)
  always_comb begin
    if (layer == term) begin
      p_value = {20'd0, diagonal_store[layer]};
    end else if (issue_conj) begin
      p_value = lower_store[lower_index(layer, term)];
    end else begin
      p_value = lower_store[lower_index(term, layer)];
    end
  end

  // Three real products for each complex one:
  //   k1 = P_re (h_re - h_im), k2 = h_im x, k3 = h_re y
  //   re = k1 + k2, im = k1 - k3
  // with x = P_re + P_im and y = P_re - P_im, or the two swapped below the
  // diagonal, where P is conjugated.
  logic signed [20:0] p_sum;
  logic signed [20:0] p_difference;

  assign p_sum        = 21'(signed'(p_value[19:0])) + 21'(signed'(p_value[39:20]));
  assign p_difference = 21'(signed'(p_value[19:0])) - 21'(signed'(p_value[39:20]));

  logic                     valid_operand;
  logic                     first_operand;
  logic                     last_operand;
  logic [2:0]               layer_operand;
  logic [1:0]               group_operand;
  logic signed [19:0]       p_operand;
  logic signed [20:0]       x_operand;
  logic signed [20:0]       y_operand;
  logic signed [3:0][11:0]  h_re_operand;
  logic signed [3:0][11:0]  h_im_operand;
  logic signed [3:0][12:0]  h_difference_operand;

  always_ff @(posedge gated_clk) begin
    first_operand <= (term == 3'd0);
    last_operand  <= (term == 3'd7);
    layer_operand <= layer;
    group_operand <= group;
    p_operand     <= p_value[19:0];
    x_operand     <= issue_conj ? p_difference : p_sum;
    y_operand     <= issue_conj ? p_sum : p_difference;
    for (int n = 0; n < 4; n++) begin
      h_re_operand[n]         <= group_store[192 * n + 24 * term +: 12];
      h_im_operand[n]         <= group_store[192 * n + 24 * term + 12 +: 12];
      h_difference_operand[n] <= 13'(signed'(group_store[192 * n + 24 * term +: 12]))
                               - 13'(signed'(group_store[192 * n + 24 * term + 12 +: 12]));
    end
  end

  // ===========================================================================
  // Products and lane accumulators
  // ===========================================================================

  // Each product is formed as two partial products over the high (signed)
  // and low (unsigned) six bits of its h operand, to fit the clock.
  logic                      valid_product;
  logic                      first_product;
  logic                      last_product;
  logic [2:0]                layer_product;
  logic [1:0]                group_product;
  logic signed [26:0]        k1_high [4];
  logic signed [26:0]        k1_low [4];
  logic signed [26:0]        k2_high [4];
  logic signed [27:0]        k2_low [4];
  logic signed [26:0]        k3_high [4];
  logic signed [27:0]        k3_low [4];

  always_ff @(posedge gated_clk) begin
    first_product <= first_operand;
    last_product  <= last_operand;
    layer_product <= layer_operand;
    group_product <= group_operand;
    for (int n = 0; n < 4; n++) begin
      k1_high[n] <= p_operand * $signed(h_difference_operand[n][12:6]);
      k1_low[n]  <= p_operand * $signed({1'b0, h_difference_operand[n][5:0]});
      k2_high[n] <= x_operand * $signed(h_im_operand[n][11:6]);
      k2_low[n]  <= x_operand * $signed({1'b0, h_im_operand[n][5:0]});
      k3_high[n] <= y_operand * $signed(h_re_operand[n][11:6]);
      k3_low[n]  <= y_operand * $signed({1'b0, h_re_operand[n][5:0]});
    end
  end

  // The accumulators start at half an LSB of R', so that rounding is a
  // plain shift.
  logic signed [35:0] acc_re [4];
  logic signed [35:0] acc_im [4];
  logic signed [35:0] k1_full [4];
  logic               done_acc;
  logic [2:0]         layer_acc;
  logic [1:0]         group_acc;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      k1_full[n] = (36'(k1_high[n]) <<< 6) + 36'(k1_low[n]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_product) begin
      for (int n = 0; n < 4; n++) begin
        acc_re[n] <= (first_product ? 36'sd64 : acc_re[n]) + k1_full[n]
                   + (36'(k2_high[n]) <<< 6) + 36'(k2_low[n]);
        acc_im[n] <= (first_product ? 36'sd64 : acc_im[n]) + k1_full[n]
                   - (36'(k3_high[n]) <<< 6) - 36'(k3_low[n]);
      end
    end
    layer_acc <= layer_product;
    group_acc <= group_product;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      valid_operand <= 1'b0;
      valid_product <= 1'b0;
      done_acc      <= 1'b0;
    end else begin
      valid_operand <= issue_valid;
      valid_product <= valid_operand;
      done_acc      <= valid_product & last_product;
    end
  end

  // ===========================================================================
  // R' = sat(rnd(acc, 7), 24), held for the scaling multiplier
  // ===========================================================================

  function automatic logic signed [23:0] round_product(input logic signed [35:0] value);
    logic signed [28:0] rounded;
    rounded = 29'(value >>> 7);
    if (rounded > 29'sd8388607) return 24'sh7FFFFF;
    if (rounded < -29'sd8388608) return 24'sh800000;
    return 24'(rounded);
  endfunction

  logic signed [23:0]      held [8];
  logic [2:0]              layer_held;
  logic [1:0]              group_held;
  logic                    scale_active;
  logic [2:0]              scale_count;

  always_ff @(posedge gated_clk) begin
    if (done_acc) begin
      for (int n = 0; n < 4; n++) begin
        held[2 * n]     <= round_product(acc_re[n]);
        held[2 * n + 1] <= round_product(acc_im[n]);
      end
      layer_held <= layer_acc;
      group_held <= group_acc;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      scale_active <= 1'b0;
      scale_count  <= '0;
    end else if (done_acc) begin
      scale_active <= 1'b1;
      scale_count  <= '0;
    end else if (scale_active) begin
      scale_count <= scale_count + 3'd1;
      if (scale_count == 3'd7) begin
        scale_active <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // W = sat(rnd(R' q, 19), 10), q split at bit 12
  // ===========================================================================

  logic                valid_scale;
  logic [1:0]          group_scale;
  logic signed [23:0]  r_scale;
  logic [22:0]         q_scale;

  always_ff @(posedge gated_clk) begin
    r_scale     <= held[scale_count];
    q_scale     <= scale_store[layer_held];
    group_scale <= group_held;
  end

  logic                valid_part;
  logic [1:0]          group_part;
  logic signed [31:0]  part_high;
  logic signed [32:0]  part_middle;
  logic signed [32:0]  part_low;

  always_ff @(posedge gated_clk) begin
    part_high   <= r_scale * $signed({1'b0, q_scale[22:16]});
    part_middle <= r_scale * $signed({1'b0, q_scale[15:8]});
    part_low    <= r_scale * $signed({1'b0, q_scale[7:0]});
    group_part  <= group_scale;
  end

  logic signed [48:0] scaled_sum;
  logic signed [48:0] scaled;

  assign scaled_sum = (49'(part_high) <<< 16) + (49'(part_middle) <<< 8) + 49'(part_low)
                    + 49'sd262144;
  assign scaled     = scaled_sum >>> 19;

  always_ff @(posedge gated_clk) begin
    if (scaled > 49'sd511) begin
      coefficient_data <= 10'h1FF;
    end else if (scaled < -49'sd512) begin
      coefficient_data <= 10'h200;
    end else begin
      coefficient_data <= scaled[9:0];
    end
    coefficient_group <= group_part;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      valid_scale       <= 1'b0;
      valid_part        <= 1'b0;
      coefficient_shift <= 1'b0;
    end else begin
      valid_scale       <= scale_active;
      valid_part        <= valid_scale;
      coefficient_shift <= valid_part;
    end
  end

endmodule
