// -----------------------------------------------------------------------------
// meq_inverse.sv  Solver stage two: inverse, P and variances
// -----------------------------------------------------------------------------

module meq_inverse import meq_pkg::*; (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,

  // Factor from the first stage
  input  logic                  factor_done,
  output logic                  take,
  input  logic [27:0][35:0]     lower_value,
  input  logic [7:0][16:0]      pivot_mantissa,
  input  logic [7:0][4:0]       pivot_shift,
  input  logic [2:0]            factor_slot,

  // Regularization of the subband in this stage
  output logic [2:0]            slot,
  input  logic [RHO_BITS-1:0]   rho,

  // Reciprocal of mu
  output logic                  recip_request,
  output logic [16:0]           recip_value,
  input  logic                  recip_grant,
  input  logic                  recip_result,
  input  logic [4:0]            recip_shift,
  input  logic [16:0]           recip_mantissa,

  // P, 1/mu and variances to the filter stage
  output logic                  done,
  input  logic                  filter_take,
  output logic [27:0][39:0]     inverse_lower,
  output logic [7:0][19:0]      inverse_diagonal,
  output logic [7:0][22:0]      inverse_scale,
  output logic [7:0][15:0]      variance
);

  function automatic logic [4:0] lower_index(input logic [2:0] row, input logic [2:0] column);
    return 5'((32'(row) * (32'(row) - 1)) / 2 + 32'(column));
  endfunction

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  typedef enum logic [2:0] {
    IDLE,
    ROWS,
    SCALE,
    PRODUCT,
    VARIANCES,
    FINISHED
  } state_t;

  state_t     state;
  logic [2:0] row;
  logic [2:0] column;
  logic [2:0] term;
  logic [2:0] age;
  logic       variance_done;

  // Issue of M rows and of the P entries of a column may start only seven
  // cycles after the rows or scaled column they read were started, which is
  // when their first results are written back.
  logic       start_allowed;
  logic       row_stall;
  logic       product_stall;
  logic       last_row_term;
  logic       last_product_term;

  assign start_allowed     = (age == 3'd7);
  assign row_stall         = (state == ROWS) && (column == 3'd0) && (term == 3'd0) && !start_allowed;
  assign product_stall     = (state == PRODUCT) && (row == 3'd0) && (term == column) && !start_allowed;
  assign last_row_term     = (3'(column + term + 3'd1) == row);
  assign last_product_term = (term == 3'd7);

  assign take = factor_done && (state == IDLE);
  assign done = (state == FINISHED);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state  <= IDLE;
      row    <= '0;
      column <= '0;
      term   <= '0;
      age    <= '0;
    end else begin
      if (age != 3'd7) begin
        age <= age + 3'd1;
      end
      case (state)
        IDLE: begin
          if (take) begin
            state  <= ROWS;
            row    <= 3'd1;
            column <= '0;
            term   <= '0;
            age    <= 3'd7;
          end
        end

        // M = L^-1 by rows, entries j = 0 .. i-1, terms k = j+1 .. i-1
        ROWS: begin
          if (!row_stall) begin
            if (column == 3'd0 && term == 3'd0) begin
              age <= 3'd1;
            end
            if (last_row_term) begin
              term <= '0;
              if (3'(column + 3'd1) == row) begin
                column <= '0;
                if (row == 3'd7) begin
                  state <= SCALE;
                  row   <= '0;
                end else begin
                  row <= row + 3'd1;
                end
              end else begin
                column <= column + 3'd1;
              end
            end else begin
              term <= term + 3'd1;
            end
          end
        end

        // V column j, rows k = j .. 7, counted in term
        SCALE: begin
          if (term == column) begin
            age <= 3'd1;
          end
          if (term == 3'd7) begin
            state <= PRODUCT;
            row   <= '0;
            term  <= column;
          end else begin
            term <= term + 3'd1;
          end
        end

        // P entries i = 0 .. j of column j, terms k = j .. 7
        PRODUCT: begin
          if (!product_stall) begin
            if (last_product_term) begin
              term <= column;
              if (row == column) begin
                if (column == 3'd7) begin
                  state <= VARIANCES;
                end else begin
                  state  <= SCALE;
                  column <= column + 3'd1;
                  term   <= column + 3'd1;
                end
              end else begin
                row <= row + 3'd1;
              end
            end else begin
              term <= term + 3'd1;
            end
          end
        end

        VARIANCES: begin
          if (variance_done) begin
            state <= FINISHED;
          end
        end

        FINISHED: begin
          if (filter_take) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot <= factor_slot;
    end
  end

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic gated_clk;
  logic clock_enable;

  assign clock_enable = (state != IDLE) | take | ~reset_n;

  meq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ===========================================================================
  // Storage: L, then M, then P by lower index, pivots, one column of V
  // ===========================================================================

  // P_ij (i < j) takes the place of M_ji, which only the products of column
  // j read, and its diagonal has a store of its own. Entries are held as
  // two 20-bit halves, L and M sign-extended.
  logic [39:0] lower_store [28];
  logic [19:0] diagonal_store [8];
  logic [16:0] mantissa_store [8];
  logic [4:0]  shift_store [8];
  logic [39:0] scaled_store [8];

  // ===========================================================================
  // Issue
  // ===========================================================================

  localparam logic [39:0] UNIT = 40'd16384;

  logic        issue_rows;
  logic        issue_scale;
  logic        issue_product;
  logic        issue_valid;
  logic [4:0]  x_index;
  logic [39:0] x_value;
  logic [39:0] m_value;
  logic [39:0] y_value;
  logic        issue_first;
  logic        issue_last;
  logic [4:0]  issue_shift;
  logic [7:0]  issue_tag;
  logic [2:0]  row_term;

  assign issue_rows    = (state == ROWS) && !row_stall;
  assign issue_scale   = (state == SCALE);
  assign issue_product = (state == PRODUCT) && !product_stall;
  assign issue_valid   = issue_rows | issue_scale | issue_product;
  assign row_term      = column + term;

  always_comb begin
    x_index = lower_index(row, row_term);
    if (issue_scale) begin
      x_index = lower_index(term, column);
    end else if (issue_product) begin
      x_index = lower_index(term, row);
    end
  end

  assign m_value = lower_store[lower_index(row_term, column)];

  always_comb begin
    x_value     = lower_store[x_index];
    y_value     = m_value;
    issue_first = 1'b1;
    issue_last  = 1'b1;
    issue_shift = 5'd14;
    issue_tag   = {3'b000, lower_index(row, column)};
    if (issue_rows) begin
      issue_first = (term == 3'd0);
      issue_last  = last_row_term;
      if (term == 3'd0) begin
        x_value = lower_store[lower_index(row, column)];
        y_value = UNIT;
      end
    end
    if (issue_scale) begin
      if (term == column) begin
        x_value = UNIT;
      end
      y_value     = {23'd0, mantissa_store[term]};
      issue_shift = 5'd19 - shift_store[term];
      issue_tag   = {3'b010, 2'b00, term};
    end
    if (issue_product) begin
      if (term == row) begin
        x_value = UNIT;
      end
      y_value     = scaled_store[term];
      issue_first = (term == column);
      issue_last  = last_product_term;
      issue_shift = 5'd16;
      issue_tag   = {1'b1, row == column, 1'b0, (row == column) ? 5'(column) : lower_index(column, row)};
    end
  end

  logic               result_valid;
  logic signed [19:0] result_re;
  logic signed [19:0] result_im;
  logic [7:0]         result_tag;

  meq_solver_mac #(
    .X_BITS   (18),
    .Y_BITS   (20),
    .TAG_BITS (8)
  ) u_mac (
    .clk          (gated_clk),
    .reset_n      (reset_n),
    .issue_valid  (issue_valid),
    .issue_first  (issue_first),
    .issue_last   (issue_last),
    .x_re         (x_value[17:0]),
    .x_im         (x_value[37:20]),
    .y_re         (y_value[19:0]),
    .y_im         (y_value[39:20]),
    .conj_x       (issue_product),
    .conj_y       (1'b0),
    .subtract     (issue_rows),
    .shift        (issue_shift),
    .wide         (!issue_rows),
    .tag          (issue_tag),
    .result_valid (result_valid),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_tag   (result_tag)
  );

  // ===========================================================================
  // Write-back
  // ===========================================================================

  // P is Hermitian, so the imaginary part of its diagonal is dropped.
  logic        result_product;
  logic        result_diagonal;
  logic        result_scale;
  logic        result_rows;

  assign result_product  = result_valid && result_tag[7];
  assign result_diagonal = result_product && result_tag[6];
  assign result_scale    = result_valid && (result_tag[7:6] == 2'b01);
  assign result_rows     = result_valid && (result_tag[7:6] == 2'b00);

  always_ff @(posedge gated_clk) begin
    if (take) begin
      for (int i = 0; i < 28; i++) begin
        lower_store[i] <= {{2{lower_value[i][35]}}, lower_value[i][35:18],
                           {2{lower_value[i][17]}}, lower_value[i][17:0]};
      end
      for (int i = 0; i < 8; i++) begin
        mantissa_store[i] <= pivot_mantissa[i];
        shift_store[i]    <= pivot_shift[i];
      end
    end
    if (result_rows || (result_product && !result_tag[6])) begin
      lower_store[result_tag[4:0]] <= {result_im, result_re};
    end
    if (result_scale) begin
      scaled_store[result_tag[2:0]] <= {result_im, result_re};
    end
    if (result_diagonal) begin
      diagonal_store[result_tag[2:0]] <= result_re;
    end
  end

  always_comb begin
    for (int i = 0; i < 28; i++) begin
      inverse_lower[i] = lower_store[i];
    end
    for (int i = 0; i < 8; i++) begin
      inverse_diagonal[i] = diagonal_store[i];
    end
  end

  // ===========================================================================
  // Variances
  // ===========================================================================

  typedef enum logic [3:0] {
    LAYER_WAIT,
    LAYER_T_PART,
    LAYER_T_PRODUCT,
    LAYER_T,
    LAYER_RECIP,
    LAYER_S_PART,
    LAYER_S_PRODUCT,
    LAYER_S,
    LAYER_DONE
  } layer_state_t;

  layer_state_t layer_state;
  logic [26:0]  multiply_high;
  logic [27:0]  multiply_low;
  logic [2:0]   layer;
  logic [7:0]   diagonal_ready;
  logic [15:0]  multiply_a;
  logic [22:0]  multiply_b;
  logic [38:0]  multiply_product;
  logic [15:0]  layer_t;
  logic [19:0]  diagonal_re;
  logic [18:0]  diagonal_clipped;

  assign variance_done = (layer_state == LAYER_DONE);
  assign diagonal_re      = diagonal_store[layer];
  assign diagonal_clipped = diagonal_re[19] ? 19'd0 : diagonal_re[18:0];

  // t = min(rnd(rho p, 10), 2^16 - 2^6) and sigma2 = rnd(t q, 16) in [1, 2^16 - 1]
  logic [29:0] t_rounded;
  logic [22:0] s_rounded;
  logic [15:0] t_value;
  logic [15:0] s_value;

  assign t_rounded = 30'((multiply_product + 39'd512) >> 10);
  assign s_rounded = 23'((multiply_product + 39'd32768) >> 16);
  assign t_value   = (t_rounded > 30'd65472) ? 16'd65472 : t_rounded[15:0];
  assign s_value   = (s_rounded == 23'd0) ? 16'd1
                   : (s_rounded > 23'd65535) ? 16'hFFFF : s_rounded[15:0];

  // q = floor(m 2^(e - 5)), with e at most 10 since mu is at least 2^6
  logic [22:0] q_value;

  assign q_value = (recip_shift >= 5'd5) ? 23'({6'd0, recip_mantissa} << (recip_shift - 5'd5))
                                         : 23'(recip_mantissa >> (5'd5 - recip_shift));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      layer_state   <= LAYER_WAIT;
      layer         <= '0;
      recip_request <= 1'b0;
    end else begin
      if (recip_grant) begin
        recip_request <= 1'b0;
      end
      case (layer_state)
        LAYER_WAIT: begin
          if (take) begin
            layer <= '0;
          end else if (diagonal_ready[layer]) begin
            layer_state <= LAYER_T_PART;
          end
        end
        LAYER_T_PART: begin
          layer_state <= LAYER_T_PRODUCT;
        end
        LAYER_T_PRODUCT: begin
          layer_state <= LAYER_T;
        end
        LAYER_T: begin
          layer_state   <= LAYER_RECIP;
          recip_request <= 1'b1;
        end
        LAYER_RECIP: begin
          if (recip_result) begin
            layer_state <= LAYER_S_PART;
          end
        end
        LAYER_S_PART: begin
          layer_state <= LAYER_S_PRODUCT;
        end
        LAYER_S_PRODUCT: begin
          layer_state <= LAYER_S;
        end
        LAYER_S: begin
          if (layer == 3'd7) begin
            layer_state <= LAYER_DONE;
          end else begin
            layer_state <= LAYER_WAIT;
            layer       <= layer + 3'd1;
          end
        end
        LAYER_DONE: begin
          if (filter_take) begin
            layer_state <= LAYER_WAIT;
            layer       <= '0;
          end
        end
        default: begin
          layer_state <= LAYER_WAIT;
        end
      endcase
    end
  end

  // Cleared at the hand-over to the filter too, so that the layer sequence
  // does not run again on the old diagonal while the stage waits idle.
  always_ff @(posedge clk) begin
    if (!reset_n || take || filter_take) begin
      diagonal_ready <= '0;
    end else if (result_diagonal) begin
      diagonal_ready[result_tag[2:0]] <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    multiply_high    <= multiply_a * multiply_b[22:12];
    multiply_low     <= multiply_a * multiply_b[11:0];
    multiply_product <= {multiply_high, 12'd0} + 39'(multiply_low);
    case (layer_state)
      LAYER_WAIT: begin
        multiply_a <= rho;
        multiply_b <= {4'd0, diagonal_clipped};
      end
      LAYER_T: begin
        layer_t     <= t_value;
        recip_value <= 17'(17'h10000 - {1'b0, t_value});
      end
      LAYER_RECIP: begin
        multiply_a           <= layer_t;
        multiply_b           <= q_value;
        inverse_scale[layer] <= q_value;
      end
      LAYER_S: begin
        variance[layer] <= s_value;
      end
      default: begin
      end
    endcase
  end

endmodule
