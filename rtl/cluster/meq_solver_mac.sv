// -----------------------------------------------------------------------------
// meq_solver_mac.sv  Complex multiply-accumulate with rounding and saturation
// -----------------------------------------------------------------------------

module meq_solver_mac #(
  parameter int X_BITS   = 18,
  parameter int Y_BITS   = 20,
  parameter int TAG_BITS = 8
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       issue_valid,
  input  logic                       issue_first,
  input  logic                       issue_last,
  input  logic signed [X_BITS-1:0]   x_re,
  input  logic signed [X_BITS-1:0]   x_im,
  input  logic signed [Y_BITS-1:0]   y_re,
  input  logic signed [Y_BITS-1:0]   y_im,
  input  logic                       conj_x,
  input  logic                       conj_y,
  input  logic                       subtract,
  input  logic [4:0]                 shift,
  input  logic                       wide,
  input  logic [TAG_BITS-1:0]        tag,
  output logic                       result_valid,
  output logic signed [19:0]         result_re,
  output logic signed [19:0]         result_im,
  output logic [TAG_BITS-1:0]        result_tag
);

  localparam int LOW_BITS     = 10;
  localparam int SUM_BITS     = X_BITS + 1;
  localparam int YSUM_BITS    = Y_BITS + 1;
  localparam int PRODUCT_BITS = X_BITS + Y_BITS + 1;
  localparam int ACC_BITS     = 43;

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  // With x = a + jb and y = c + jd after the conjugations, the product takes
  // three real multipliers:
  //   k1 = a (c + d), k2 = y_im (a + b), k3 = c (a - b)
  //   re = k1 - sign(d) k2, im = k1 - k3
  // The sums and differences are formed between the input and the operand
  // registers.
  logic                      valid_operand;
  logic                      valid_part;
  logic                      valid_product;
  logic                      done_acc;
  logic                      done_result;
  logic                      first_operand;
  logic                      last_operand;
  logic signed [X_BITS-1:0]  a_operand;
  logic signed [SUM_BITS-1:0] sum_operand;
  logic signed [SUM_BITS-1:0] difference_operand;
  logic signed [Y_BITS-1:0]  c_operand;
  logic signed [Y_BITS-1:0]  y_im_operand;
  logic signed [YSUM_BITS-1:0] y_sum_operand;
  logic                      negate_k2_operand;
  logic                      subtract_operand;
  logic [4:0]                shift_operand;
  logic                      wide_operand;
  logic [TAG_BITS-1:0]       tag_operand;

  logic                      valid_input;
  logic                      first_input;
  logic                      last_input;
  logic signed [X_BITS-1:0]  x_re_input;
  logic signed [X_BITS-1:0]  x_im_input;
  logic signed [Y_BITS-1:0]  y_re_input;
  logic signed [Y_BITS-1:0]  y_im_input;
  logic                      conj_x_input;
  logic                      conj_y_input;
  logic                      subtract_input;
  logic [4:0]                shift_input;
  logic                      wide_input;
  logic [TAG_BITS-1:0]       tag_input;

  always_ff @(posedge clk) begin
    first_input    <= issue_first;
    last_input     <= issue_last;
    x_re_input     <= x_re;
    x_im_input     <= x_im;
    y_re_input     <= y_re;
    y_im_input     <= y_im;
    conj_x_input   <= conj_x;
    conj_y_input   <= conj_y;
    subtract_input <= subtract;
    shift_input    <= shift;
    wide_input     <= wide;
    tag_input      <= tag;
  end

  logic signed [SUM_BITS-1:0] x_sum;
  logic signed [SUM_BITS-1:0] x_difference;

  assign x_sum        = SUM_BITS'(x_re_input) + SUM_BITS'(x_im_input);
  assign x_difference = SUM_BITS'(x_re_input) - SUM_BITS'(x_im_input);

  always_ff @(posedge clk) begin
    first_operand      <= first_input;
    last_operand       <= last_input;
    a_operand          <= x_re_input;
    sum_operand        <= conj_x_input ? x_difference : x_sum;
    difference_operand <= conj_x_input ? x_sum : x_difference;
    c_operand          <= y_re_input;
    y_im_operand       <= y_im_input;
    y_sum_operand      <= conj_y_input ? YSUM_BITS'(y_re_input) - YSUM_BITS'(y_im_input)
                                       : YSUM_BITS'(y_re_input) + YSUM_BITS'(y_im_input);
    negate_k2_operand  <= !conj_y_input;
    subtract_operand   <= subtract_input;
    shift_operand      <= shift_input;
    wide_operand       <= wide_input;
    tag_operand        <= tag_input;
  end

  // ===========================================================================
  // Partial products, the y side split into a signed high and an unsigned
  // low part
  // ===========================================================================

  localparam int K1_HIGH_BITS = X_BITS + YSUM_BITS - LOW_BITS;
  localparam int K_HIGH_BITS  = SUM_BITS + Y_BITS - LOW_BITS;
  localparam int K1_LOW_BITS  = X_BITS + LOW_BITS + 1;
  localparam int K_LOW_BITS   = SUM_BITS + LOW_BITS + 1;

  logic signed [K1_HIGH_BITS-1:0] k1_high;
  logic signed [K1_LOW_BITS-1:0]  k1_low;
  logic signed [K_HIGH_BITS-1:0]  k2_high;
  logic signed [K_LOW_BITS-1:0]   k2_low;
  logic signed [K_HIGH_BITS-1:0]  k3_high;
  logic signed [K_LOW_BITS-1:0]   k3_low;
  logic                           first_part;
  logic                           last_part;
  logic                           negate_k2_part;
  logic                           subtract_part;
  logic [4:0]                     shift_part;
  logic                           wide_part;
  logic [TAG_BITS-1:0]            tag_part;

  always_ff @(posedge clk) begin
    k1_high        <= a_operand * $signed(y_sum_operand[YSUM_BITS-1:LOW_BITS]);
    k1_low         <= a_operand * $signed({1'b0, y_sum_operand[LOW_BITS-1:0]});
    k2_high        <= sum_operand * $signed(y_im_operand[Y_BITS-1:LOW_BITS]);
    k2_low         <= sum_operand * $signed({1'b0, y_im_operand[LOW_BITS-1:0]});
    k3_high        <= difference_operand * $signed(c_operand[Y_BITS-1:LOW_BITS]);
    k3_low         <= difference_operand * $signed({1'b0, c_operand[LOW_BITS-1:0]});
    first_part     <= first_operand;
    last_part      <= last_operand;
    negate_k2_part <= negate_k2_operand;
    subtract_part  <= subtract_operand;
    shift_part     <= shift_operand;
    wide_part      <= wide_operand;
    tag_part       <= tag_operand;
  end

  // ===========================================================================
  // Complex product
  // ===========================================================================

  logic signed [PRODUCT_BITS+1:0] k1_full;
  logic signed [PRODUCT_BITS+1:0] k2_full;
  logic signed [PRODUCT_BITS+1:0] k3_full;
  logic signed [PRODUCT_BITS+1:0] sum_re;
  logic signed [PRODUCT_BITS+1:0] sum_im;

  assign k1_full = ((PRODUCT_BITS+2)'(k1_high) <<< LOW_BITS) + (PRODUCT_BITS+2)'(k1_low);
  assign k2_full = ((PRODUCT_BITS+2)'(k2_high) <<< LOW_BITS) + (PRODUCT_BITS+2)'(k2_low);
  assign k3_full = ((PRODUCT_BITS+2)'(k3_high) <<< LOW_BITS) + (PRODUCT_BITS+2)'(k3_low);
  assign sum_re  = negate_k2_part ? k1_full - k2_full : k1_full + k2_full;
  assign sum_im  = k1_full - k3_full;

  logic signed [PRODUCT_BITS:0] product_re;
  logic signed [PRODUCT_BITS:0] product_im;
  logic                         first_product;
  logic                         last_product;
  logic [4:0]                   shift_product;
  logic                         wide_product;
  logic [TAG_BITS-1:0]          tag_product;

  always_ff @(posedge clk) begin
    product_re     <= (PRODUCT_BITS+1)'(subtract_part ? -sum_re : sum_re);
    product_im     <= (PRODUCT_BITS+1)'(subtract_part ? -sum_im : sum_im);
    first_product  <= first_part;
    last_product   <= last_part;
    shift_product  <= shift_part;
    wide_product   <= wide_part;
    tag_product    <= tag_part;
  end

  // ===========================================================================
  // Accumulator, started at half an LSB of the result so that rounding is a
  // plain shift
  // ===========================================================================

  logic signed [ACC_BITS-1:0] acc_re;
  logic signed [ACC_BITS-1:0] acc_im;
  logic signed [ACC_BITS-1:0] half;
  logic [4:0]                 shift_acc;
  logic                       wide_acc;
  logic [TAG_BITS-1:0]        tag_acc;

  assign half = ACC_BITS'(1) <<< (shift_product - 5'd1);

  always_ff @(posedge clk) begin
    if (valid_product) begin
      acc_re <= (first_product ? half : acc_re) + ACC_BITS'(product_re);
      acc_im <= (first_product ? half : acc_im) + ACC_BITS'(product_im);
    end
    shift_acc <= shift_product;
    wide_acc  <= wide_product;
    tag_acc   <= tag_product;
  end

  // ===========================================================================
  // Valid bits
  // ===========================================================================

  // Only the valid bits are reset, so that no stale result is written back.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_input   <= 1'b0;
      valid_operand <= 1'b0;
      valid_part    <= 1'b0;
      valid_product <= 1'b0;
      done_acc      <= 1'b0;
      done_result   <= 1'b0;
    end else begin
      valid_input   <= issue_valid;
      valid_operand <= valid_input;
      valid_part    <= valid_operand;
      valid_product <= valid_part;
      done_acc      <= valid_product & last_product;
      done_result   <= done_acc;
    end
  end

  // ===========================================================================
  // Shift and saturation
  // ===========================================================================

  logic signed [ACC_BITS-1:0] shifted_re;
  logic signed [ACC_BITS-1:0] shifted_im;

  assign shifted_re = acc_re >>> shift_acc;
  assign shifted_im = acc_im >>> shift_acc;

  function automatic logic signed [19:0] saturate(input logic signed [ACC_BITS-1:0] value,
                                                  input logic wide_range);
    logic signed [ACC_BITS-1:0] high;
    logic signed [ACC_BITS-1:0] low;
    high = wide_range ? ACC_BITS'(20'sh7FFFF) : ACC_BITS'(18'sh1FFFF);
    low  = -high - 1;
    if (value > high) return 20'(high);
    if (value < low) return 20'(low);
    return 20'(value);
  endfunction

  always_ff @(posedge clk) begin
    result_re  <= saturate(shifted_re, wide_acc);
    result_im  <= saturate(shifted_im, wide_acc);
    result_tag <= tag_acc;
  end

  assign result_valid = done_result;

endmodule
