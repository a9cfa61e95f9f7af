// -----------------------------------------------------------------------------
// meq_reciprocal.sv  Pipelined exact 17-bit reciprocal
// -----------------------------------------------------------------------------

module meq_reciprocal import meq_pkg::*; (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [16:0] in_value,
  output logic        out_valid,
  output logic [4:0]  out_shift,
  output logic [16:0] out_mantissa
);

  // ===========================================================================
  // Seed table
  // ===========================================================================

  // Entry i is 2^27 over the middle of the interval [2^16 + 256 i, +256),
  // rounded. Every entry lies in [1024, 2047].
  typedef logic [10:0] seed_table_t [256];

  function automatic seed_table_t build_seed_table();
    seed_table_t table_value;
    for (int i = 0; i < 256; i++) begin
      longint twice_middle;
      twice_middle   = 2 * (65536 + 256 * i) + 256;
      table_value[i] = 11'(((64'd1 << 29) / twice_middle + 1) / 2);
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED = build_seed_table();

  // ===========================================================================
  // Input and normalization
  // ===========================================================================

  logic [RECIPROCAL_LATENCY-1:0] valid_pipe;
  logic [16:0] value_in;

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[RECIPROCAL_LATENCY-2:0], in_valid};
    value_in   <= in_value;
  end

  logic [4:0]  shift_norm;
  logic [16:0] value_norm;

  always_comb begin
    shift_norm = 5'd16;
    for (int b = 0; b < 17; b++) begin
      if (value_in[b]) begin
        shift_norm = 5'(16 - b);
      end
    end
  end

  assign value_norm = value_in << shift_norm;

  // Divisor and shift travel along the whole pipeline
  logic [16:0] divisor   [1:8];
  logic [4:0]  shift_exp [1:8];

  always_ff @(posedge clk) begin
    divisor[1]   <= value_norm;
    shift_exp[1] <= shift_norm;
    for (int s = 2; s <= 8; s++) begin
      divisor[s]   <= divisor[s-1];
      shift_exp[s] <= shift_exp[s-1];
    end
  end

  // ===========================================================================
  // Seed and residual r = 2^27 - x s
  // ===========================================================================

  logic [10:0] seed [2:5];

  always_ff @(posedge clk) begin
    seed[2] <= SEED[divisor[1][15:8]];
    for (int s = 3; s <= 5; s++) begin
      seed[s] <= seed[s-1];
    end
  end

  // Only the low 21 bits of x s are formed, since |r| < 2^20.
  logic [21:0] seed_high_full;
  logic [22:0] seed_low_full;
  logic [14:0] product_seed_high;
  logic [20:0] product_seed_low;
  logic [20:0] residual;

  assign seed_high_full = divisor[2] * seed[2][10:6];
  assign seed_low_full  = divisor[2] * seed[2][5:0];

  always_ff @(posedge clk) begin
    product_seed_high <= seed_high_full[14:0];
    product_seed_low  <= seed_low_full[20:0];
  end

  always_ff @(posedge clk) begin
    residual <= 21'(0) - ({product_seed_high, 6'd0} + product_seed_low);
  end

  // ===========================================================================
  // Newton-Raphson step q0 = 2^6 s + floor(s r / 2^21)
  // ===========================================================================

  logic signed [22:0] step_high;
  logic        [20:0] step_low;
  logic        [17:0] quotient [7:9];

  always_ff @(posedge clk) begin
    step_high <= $signed({1'b0, seed[4]}) * $signed(residual[20:10]);
    step_low  <= seed[4] * residual[9:0];
  end

  logic signed [33:0] step_sum;

  assign step_sum = $signed({step_high, 10'd0}) + $signed({13'd0, step_low});

  always_ff @(posedge clk) begin
    quotient[7] <= 18'($signed({1'b0, seed[5], 6'd0}) + (step_sum >>> 21));
    quotient[8] <= quotient[7];
    quotient[9] <= quotient[8];
  end

  // ===========================================================================
  // Correction: q0 is floor(2^33 / x) or one less
  // ===========================================================================

  // Remainder 2^33 - q0 x lies in [0, 2x), so 19 bits of it are enough.
  logic [18:0] check_high_full;
  logic [25:0] check_low_full;
  logic [9:0]  check_high;
  logic [18:0] check_low;
  logic [18:0] remainder;

  assign check_high_full = quotient[7][17:9] * divisor[6][9:0];
  assign check_low_full  = quotient[7][8:0] * divisor[6];

  always_ff @(posedge clk) begin
    check_high <= check_high_full[9:0];
    check_low  <= check_low_full[18:0];
  end

  always_ff @(posedge clk) begin
    remainder <= 19'(0) - ({check_high, 9'd0} + check_low);
  end

  logic [17:0] quotient_final;

  assign quotient_final = quotient[9] + 18'(remainder >= 19'(divisor[8]));

  // ===========================================================================
  // Output
  // ===========================================================================

  always_ff @(posedge clk) begin
    out_shift    <= shift_exp[8];
    out_mantissa <= quotient_final[17] ? 17'h1FFFF : quotient_final[16:0];
  end

  assign out_valid = valid_pipe[RECIPROCAL_LATENCY-1];

endmodule
