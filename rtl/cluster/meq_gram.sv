// -----------------------------------------------------------------------------
// meq_gram.sv  Gram section: G = H^H H and regularization
// -----------------------------------------------------------------------------

module meq_gram import meq_pkg::*; (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,

  // Completed staging slots
  input  logic                  queue_valid,
  input  logic [2:0]            queue_slot,
  output logic                  queue_take,
  output logic [2:0]            slot,
  input  logic [RHO_BITS-1:0]   rho,

  // Staging slot reads
  output logic                  read_request,
  output logic [3:0]            read_word,
  input  logic                  read_grant,
  input  logic                  read_valid,
  input  logic [255:0]          read_data,

  // A = sat(rnd(G, 6) + rho I, 18) to the factor stage, upper triangle by rows
  input  logic                  load_ready,
  output logic                  load_valid,
  output logic [5:0]            load_index,
  output logic [35:0]           load_value,
  output logic                  load_last
);

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    COMPUTE,
    DRAIN,
    WAIT,
    SHIFT
  } state_t;

  state_t     state;
  logic [1:0] group;
  logic [1:0] requested;
  logic [1:0] captured;
  logic [2:0] row;
  logic [2:0] column;
  logic [5:0] pair;
  logic [1:0] drain_count;
  logic       last_pair;

  assign last_pair  = (row == 3'd7);
  assign queue_take = queue_valid && (state == IDLE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= IDLE;
      group       <= '0;
      requested   <= '0;
      captured    <= '0;
      row         <= '0;
      column      <= '0;
      pair        <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (queue_take) begin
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
              state  <= COMPUTE;
              row    <= '0;
              column <= '0;
            end
          end
        end

        // Pairs i <= j by rows, one a cycle
        COMPUTE: begin
          if (column == 3'd7) begin
            row    <= row + 3'd1;
            column <= row + 3'd1;
            if (last_pair) begin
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
          end else begin
            column <= column + 3'd1;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (load_ready) begin
            state  <= SHIFT;
            row    <= '0;
            column <= '0;
            pair   <= '0;
          end
        end

        SHIFT: begin
          pair <= pair + 6'd1;
          if (column == 3'd7) begin
            row    <= row + 3'd1;
            column <= row + 3'd1;
            if (last_pair) begin
              state <= IDLE;
            end
          end else begin
            column <= column + 3'd1;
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
    if (queue_take) begin
      slot <= queue_slot;
    end
  end

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  logic gated_clk;
  logic rotate_clk;
  logic rotate;
  logic sum_valid;

  meq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    ((state != IDLE) | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // The 36 accumulators form a ring that turns once per accumulated pair
  // and once per entry sent to the factor stage.
  assign rotate = sum_valid | (state == SHIFT) | ~reset_n;

  meq_clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (rotate),
    .test_mode (test_mode),
    .gated_clk (rotate_clk)
  );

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
  // conj(h_ai) h_aj for the four antennas
  // ===========================================================================

  logic                    valid_operand;
  logic                    first_operand;
  logic signed [3:0][11:0] hi_re;
  logic signed [3:0][11:0] hi_im;
  logic signed [3:0][11:0] hj_re;
  logic signed [3:0][11:0] hj_im;

  always_ff @(posedge gated_clk) begin
    first_operand <= (group == 2'd0);
    for (int n = 0; n < 4; n++) begin
      hi_re[n] <= group_store[192 * n + 24 * row +: 12];
      hi_im[n] <= group_store[192 * n + 24 * row + 12 +: 12];
      hj_re[n] <= group_store[192 * n + 24 * column +: 12];
      hj_im[n] <= group_store[192 * n + 24 * column + 12 +: 12];
    end
  end

  logic               valid_product;
  logic               first_product;
  logic signed [23:0] rr [4];
  logic signed [23:0] ii [4];
  logic signed [23:0] ri [4];
  logic signed [23:0] ir [4];

  always_ff @(posedge gated_clk) begin
    first_product <= first_operand;
    for (int n = 0; n < 4; n++) begin
      rr[n] <= $signed(hi_re[n]) * $signed(hj_re[n]);
      ii[n] <= $signed(hi_im[n]) * $signed(hj_im[n]);
      ri[n] <= $signed(hi_re[n]) * $signed(hj_im[n]);
      ir[n] <= $signed(hi_im[n]) * $signed(hj_re[n]);
    end
  end

  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;
  logic               first_sum;

  always_ff @(posedge gated_clk) begin
    sum_re    <= 29'(rr[0]) + 29'(ii[0]) + 29'(rr[1]) + 29'(ii[1])
               + 29'(rr[2]) + 29'(ii[2]) + 29'(rr[3]) + 29'(ii[3]);
    sum_im    <= 29'(ri[0]) - 29'(ir[0]) + 29'(ri[1]) - 29'(ir[1])
               + 29'(ri[2]) - 29'(ir[2]) + 29'(ri[3]) - 29'(ir[3]);
    first_sum <= first_product;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      valid_operand <= 1'b0;
      valid_product <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      valid_operand <= (state == COMPUTE);
      valid_product <= valid_operand;
      sum_valid     <= valid_product;
    end
  end

  // ===========================================================================
  // Accumulator ring, G exact in 29 bits
  // ===========================================================================

  // Odd places hold their entry inverted, so that each place loads the
  // inverted output of the next one and the ring needs no inverters.
  logic [35:0][57:0] ring;
  logic [57:0]        tail;
  logic signed [28:0] head_re;
  logic signed [28:0] head_im;

  assign head_re = ring[0][28:0];
  assign head_im = ring[0][57:29];

  always_comb begin
    tail = ring[0];
    if (sum_valid) begin
      tail = {(first_sum ? 29'sd0 : head_im) + sum_im,
              (first_sum ? 29'sd0 : head_re) + sum_re};
    end
  end

  always_ff @(posedge rotate_clk) begin
    ring <= ~{tail, ring[35:1]};
  end

  // ===========================================================================
  // Regularization
  // ===========================================================================

  function automatic logic [17:0] regularize(input logic signed [28:0] value,
                                             input logic [RHO_BITS-1:0] add);
    logic signed [29:0] rounded;
    rounded = ((30'(value) + 30'sd32) >>> 6) + 30'($signed({1'b0, add}));
    if (rounded > 30'sd131071) return 18'h1FFFF;
    if (rounded < -30'sd131072) return 18'h20000;
    return rounded[17:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 1'b0;
      load_last  <= 1'b0;
    end else begin
      load_valid <= (state == SHIFT);
      load_last  <= (state == SHIFT) && last_pair;
    end
  end

  always_ff @(posedge gated_clk) begin
    load_index <= pair;
    load_value <= {regularize(head_im, '0),
                   regularize(head_re, (row == column) ? rho : '0)};
  end

endmodule
