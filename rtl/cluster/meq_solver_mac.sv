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
  localparam int HIGH_BITS    = Y_BITS - LOW_BITS;
  localparam int PART_BITS    = X_BITS + LOW_BITS + 1;
  localparam int PRODUCT_BITS = X_BITS + Y_BITS + 1;
  localparam int ACC_BITS     = 43;

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  logic                      valid_operand;
  logic                      valid_part;
  logic                      valid_product;
  logic                      done_acc;
  logic                      done_result;
  logic                      first_operand;
  logic                      last_operand;
  logic signed [X_BITS-1:0]  x_re_operand;
  logic signed [X_BITS-1:0]  x_im_operand;
  logic signed [Y_BITS-1:0]  y_re_operand;
  logic signed [Y_BITS-1:0]  y_im_operand;
  logic [3:0]                sign_operand;
  logic [4:0]                shift_operand;
  logic                      wide_operand;
  logic [TAG_BITS-1:0]       tag_operand;

  // Signs of the terms rr, ii, ri and ir
  logic [3:0] sign_issue;

  assign sign_issue[0] = subtract;
  assign sign_issue[1] = (conj_x == conj_y) ^ subtract;
  assign sign_issue[2] = conj_y ^ subtract;
  assign sign_issue[3] = conj_x ^ subtract;

  always_ff @(posedge clk) begin
    first_operand  <= issue_first;
    last_operand   <= issue_last;
    x_re_operand   <= x_re;
    x_im_operand   <= x_im;
    y_re_operand   <= y_re;
    y_im_operand   <= y_im;
    sign_operand   <= sign_issue;
    shift_operand  <= shift;
    wide_operand   <= wide;
    tag_operand    <= tag;
  end

  // ===========================================================================
  // Partial products, y split into a signed high and an unsigned low part
  // ===========================================================================

  logic signed [HIGH_BITS-1:0] y_re_high;
  logic signed [HIGH_BITS-1:0] y_im_high;
  logic signed [LOW_BITS:0]    y_re_low;
  logic signed [LOW_BITS:0]    y_im_low;

  assign y_re_high = y_re_operand[Y_BITS-1:LOW_BITS];
  assign y_im_high = y_im_operand[Y_BITS-1:LOW_BITS];
  assign y_re_low  = {1'b0, y_re_operand[LOW_BITS-1:0]};
  assign y_im_low  = {1'b0, y_im_operand[LOW_BITS-1:0]};

  logic signed [PART_BITS-1:0] rr_high;
  logic signed [PART_BITS-1:0] rr_low;
  logic signed [PART_BITS-1:0] ii_high;
  logic signed [PART_BITS-1:0] ii_low;
  logic signed [PART_BITS-1:0] ri_high;
  logic signed [PART_BITS-1:0] ri_low;
  logic signed [PART_BITS-1:0] ir_high;
  logic signed [PART_BITS-1:0] ir_low;
  logic                        first_part;
  logic                        last_part;
  logic [3:0]                  sign_part;
  logic [4:0]                  shift_part;
  logic                        wide_part;
  logic [TAG_BITS-1:0]         tag_part;

  always_ff @(posedge clk) begin
    rr_high     <= x_re_operand * y_re_high;
    rr_low      <= x_re_operand * y_re_low;
    ii_high     <= x_im_operand * y_im_high;
    ii_low      <= x_im_operand * y_im_low;
    ri_high     <= x_re_operand * y_im_high;
    ri_low      <= x_re_operand * y_im_low;
    ir_high     <= x_im_operand * y_re_high;
    ir_low      <= x_im_operand * y_re_low;
    first_part  <= first_operand;
    last_part   <= last_operand;
    sign_part   <= sign_operand;
    shift_part  <= shift_operand;
    wide_part   <= wide_operand;
    tag_part    <= tag_operand;
  end

  // ===========================================================================
  // Complex product
  // ===========================================================================

  logic signed [PRODUCT_BITS-1:0] rr_full;
  logic signed [PRODUCT_BITS-1:0] ii_full;
  logic signed [PRODUCT_BITS-1:0] ri_full;
  logic signed [PRODUCT_BITS-1:0] ir_full;

  assign rr_full = (PRODUCT_BITS'(rr_high) <<< LOW_BITS) + PRODUCT_BITS'(rr_low);
  assign ii_full = (PRODUCT_BITS'(ii_high) <<< LOW_BITS) + PRODUCT_BITS'(ii_low);
  assign ri_full = (PRODUCT_BITS'(ri_high) <<< LOW_BITS) + PRODUCT_BITS'(ri_low);
  assign ir_full = (PRODUCT_BITS'(ir_high) <<< LOW_BITS) + PRODUCT_BITS'(ir_low);

  logic signed [PRODUCT_BITS:0] product_re;
  logic signed [PRODUCT_BITS:0] product_im;
  logic                         first_product;
  logic                         last_product;
  logic [4:0]                   shift_product;
  logic                         wide_product;
  logic [TAG_BITS-1:0]          tag_product;

  always_ff @(posedge clk) begin
    product_re     <= (sign_part[0] ? -(PRODUCT_BITS+1)'(rr_full) : (PRODUCT_BITS+1)'(rr_full))
                    + (sign_part[1] ? -(PRODUCT_BITS+1)'(ii_full) : (PRODUCT_BITS+1)'(ii_full));
    product_im     <= (sign_part[2] ? -(PRODUCT_BITS+1)'(ri_full) : (PRODUCT_BITS+1)'(ri_full))
                    + (sign_part[3] ? -(PRODUCT_BITS+1)'(ir_full) : (PRODUCT_BITS+1)'(ir_full));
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
      valid_operand <= 1'b0;
      valid_part    <= 1'b0;
      valid_product <= 1'b0;
      done_acc      <= 1'b0;
      done_result   <= 1'b0;
    end else begin
      valid_operand <= issue_valid;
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
