// -----------------------------------------------------------------------------
// meq_factor.sv  Solver stage one: regularized LDL factor
// -----------------------------------------------------------------------------

module meq_factor import meq_pkg::*; (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,

  // Regularized Gram entries, upper triangle by rows
  output logic                  load_ready,
  input  logic                  load_valid,
  input  logic [5:0]            load_index,
  input  logic [35:0]           load_value,
  input  logic                  load_last,
  input  logic [2:0]            load_slot,

  // Pivot reciprocal
  output logic                  recip_request,
  output logic [16:0]           recip_value,
  input  logic                  recip_grant,
  input  logic                  recip_result,
  input  logic [4:0]            recip_shift,
  input  logic [16:0]           recip_mantissa,

  // Factor to the inverse stage
  output logic                  done,
  input  logic                  take,
  output logic [27:0][35:0]     lower_value,
  output logic [7:0][16:0]      pivot_mantissa,
  output logic [7:0][4:0]       pivot_shift,
  output logic [2:0]            slot
);

  function automatic logic [5:0] upper_index(input logic [2:0] row, input logic [2:0] column);
    return 6'((32'(row) * (15 - 32'(row))) / 2 + 32'(column));
  endfunction

  function automatic logic [4:0] lower_index(input logic [2:0] row, input logic [2:0] column);
    return 5'((32'(row) * (32'(row) - 1)) / 2 + 32'(column));
  endfunction

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  typedef enum logic [2:0] {
    IDLE,
    UPPER,
    SETTLE,
    LOWER,
    FINISHED
  } state_t;

  state_t     state;
  logic [2:0] column;
  logic [2:0] row;
  logic [2:0] term;
  logic [2:0] settle_count;
  logic       pivot_ready;
  logic       settle_exit;

  // Entries of column j need j + 1 issues: the A term, then one per k < j.
  logic last_term;
  logic last_row;

  assign last_term = (term == column);
  assign last_row  = (row == 3'd7);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      column       <= '0;
      row          <= '0;
      term         <= '0;
      settle_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (load_valid && load_last) begin
            state  <= UPPER;
            column <= '0;
            row    <= '0;
            term   <= '0;
          end
        end

        UPPER: begin
          if (last_term) begin
            term <= '0;
            if (last_row) begin
              state        <= SETTLE;
              settle_count <= '0;
            end else begin
              row <= row + 3'd1;
            end
          end else begin
            term <= term + 3'd1;
          end
        end

        // The multiplier-accumulator needs seven cycles to write the column
        // back, and the lower entries need the pivot reciprocal.
        SETTLE: begin
          if (settle_count != 3'd7) begin
            settle_count <= settle_count + 3'd1;
          end else if (pivot_ready) begin
            if (column == 3'd7) begin
              state <= FINISHED;
            end else begin
              state <= LOWER;
              row   <= column + 3'd1;
            end
          end
        end

        LOWER: begin
          if (last_row) begin
            state  <= UPPER;
            column <= column + 3'd1;
            row    <= column + 3'd1;
            term   <= '0;
          end else begin
            row <= row + 3'd1;
          end
        end

        FINISHED: begin
          if (take) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign settle_exit = (state == SETTLE) && (settle_count == 3'd7) && pivot_ready;
  assign load_ready  = (state == IDLE);
  assign done       = (state == FINISHED);

  always_ff @(posedge clk) begin
    if (load_valid && load_last) begin
      slot <= load_slot;
    end
  end

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic gated_clk;
  logic clock_enable;

  assign clock_enable = (state != IDLE) | load_valid | ~reset_n;

  meq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ===========================================================================
  // Storage: A then U by upper index (j, i), L by lower index (i, j)
  // ===========================================================================

  logic [35:0] upper_store [36];
  logic [35:0] lower_store [28];

  // ===========================================================================
  // Issue
  // ===========================================================================

  logic [2:0]  term_column;
  logic [35:0] x_value;
  logic [35:0] l_value;
  logic        issue_valid;
  logic        issue_a_term;
  logic        issue_lower;

  assign term_column  = term - 3'd1;
  assign issue_valid  = (state == UPPER) | (state == LOWER);
  assign issue_a_term = (state == UPPER) && (term == 3'd0);
  assign issue_lower  = (state == LOWER);

  always_comb begin
    if (issue_lower || issue_a_term) begin
      x_value = upper_store[upper_index(column, row)];
    end else begin
      x_value = upper_store[upper_index(term_column, row)];
    end
  end

  assign l_value = lower_store[lower_index(column, term_column)];

  logic signed [17:0] y_re;
  logic signed [17:0] y_im;
  logic [4:0]         issue_shift;
  logic [7:0]         issue_tag;

  always_comb begin
    if (issue_lower) begin
      y_re        = {1'b0, pivot_mantissa[column]};
      y_im        = '0;
      issue_shift = 5'd19 - pivot_shift[column];
      issue_tag   = {2'b10, 1'b0, lower_index(row, column)};
    end else if (issue_a_term) begin
      y_re        = 18'sd16384;
      y_im        = '0;
      issue_shift = 5'd14;
      issue_tag   = {2'b00, upper_index(column, row)};
    end else begin
      y_re        = l_value[17:0];
      y_im        = l_value[35:18];
      issue_shift = 5'd14;
      issue_tag   = {2'b00, upper_index(column, row)};
    end
    if (!issue_lower && row == column) begin
      issue_tag[6] = 1'b1;
    end
  end

  logic               result_valid;
  logic signed [19:0] result_re;
  logic signed [19:0] result_im;
  logic [7:0]         result_tag;

  meq_solver_mac #(
    .X_BITS   (18),
    .Y_BITS   (18),
    .TAG_BITS (8)
  ) u_mac (
    .clk          (gated_clk),
    .reset_n      (reset_n),
    .issue_valid  (issue_valid),
    .issue_first  (issue_lower || issue_a_term),
    .issue_last   (issue_lower || last_term),
    .x_re         (x_value[17:0]),
    .x_im         (x_value[35:18]),
    .y_re         (y_re),
    .y_im         (y_im),
    .conj_x       (issue_a_term),
    .conj_y       (!issue_lower && !issue_a_term),
    .subtract     (!issue_lower && !issue_a_term),
    .shift        (issue_shift),
    .wide         (1'b0),
    .tag          (issue_tag),
    .result_valid (result_valid),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_tag   (result_tag)
  );

  // ===========================================================================
  // Write-back
  // ===========================================================================

  logic [35:0] result_value;

  assign result_value = {result_im[17:0], result_re[17:0]};

  always_ff @(posedge gated_clk) begin
    if (load_valid) begin
      upper_store[load_index] <= load_value;
    end
    if (result_valid && result_tag[7]) begin
      lower_store[result_tag[4:0]] <= result_value;
    end
    if (result_valid && !result_tag[7]) begin
      upper_store[result_tag[5:0]] <= result_value;
    end
  end

  // ===========================================================================
  // Pivot reciprocal
  // ===========================================================================

  logic pivot_result;

  assign pivot_result = result_valid && (result_tag[7:6] == 2'b01);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recip_request <= 1'b0;
      pivot_ready   <= 1'b0;
    end else begin
      if (pivot_result) begin
        recip_request <= 1'b1;
      end else if (recip_grant) begin
        recip_request <= 1'b0;
      end
      if (recip_result) begin
        pivot_ready <= 1'b1;
      end else if (settle_exit) begin
        pivot_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_result) begin
      recip_value <= (result_re < 20'sd1) ? 17'd1 : result_re[16:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (recip_result) begin
      pivot_mantissa[column] <= recip_mantissa;
      pivot_shift[column]    <= recip_shift;
    end
  end

  always_comb begin
    for (int i = 0; i < 28; i++) begin
      lower_value[i] = lower_store[i];
    end
  end

endmodule
