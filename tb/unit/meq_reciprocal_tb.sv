// -----------------------------------------------------------------------------
// meq_reciprocal_tb.sv  Exhaustive check of the reciprocal
// -----------------------------------------------------------------------------

module meq_reciprocal_tb;
  import meq_pkg::*;

  logic        clk = 1'b0;
  logic        in_valid;
  logic [16:0] in_value;
  logic        out_valid;
  logic [4:0]  out_shift;
  logic [16:0] out_mantissa;

  meq_reciprocal u_dut (.*);

  always #1 clk = ~clk;

  // Reference of the arithmetic specification, Section 3.2
  function automatic logic [21:0] reference(input logic [16:0] x);
    int          e;
    logic [33:0] m;
    e = 16;
    for (int b = 0; b < 17; b++) begin
      if (x[b]) e = 16 - b;
    end
    m = (34'd1 << 33) / (34'(x) << e);
    if (m > 34'h1FFFF) m = 34'h1FFFF;
    return {5'(e), m[16:0]};
  endfunction

  logic [16:0] expected_value [$];
  int          errors;
  int          checked;

  initial begin
    errors  = 0;
    checked = 0;
    in_valid = 1'b0;
    in_value = '0;
    repeat (RECIPROCAL_LATENCY + 2) @(posedge clk);
    for (int x = 1; x < (1 << 17); x++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_value = 17'(x);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (RECIPROCAL_LATENCY + 4) @(posedge clk);
    if (checked != (1 << 17) - 1) begin
      $error("checked %0d results, expected %0d", checked, (1 << 17) - 1);
      errors++;
    end
    if (errors == 0) $display("reciprocal: %0d passed, 0 failed", checked);
    else $display("reciprocal: %0d passed, %0d failed", checked - errors, errors);
    $finish;
  end

  always @(posedge clk) begin
    if (in_valid) expected_value.push_back(in_value);
    if (out_valid && expected_value.size() > 0) begin
      logic [16:0] x;
      x = expected_value.pop_front();
      checked++;
      if ({out_shift, out_mantissa} !== reference(x)) begin
        errors++;
        if (errors < 10) $error("x %0d: got e %0d m %0d, expected %0h", x, out_shift, out_mantissa, reference(x));
      end
    end
  end
endmodule
