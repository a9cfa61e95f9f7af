// -----------------------------------------------------------------------------
// meq_scan_tb.sv  Scan shift through every chain of a placed netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module meq_scan_tb;

  // Chain lengths, inversions and clocks of the netlist under test
  `include "meq_scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  WINDOW    = 96;

  localparam int CYCLES = SCAN_LONGEST + WINDOW;

  // ===========================================================================
  // Design
  // ===========================================================================

  // Both domains shift on one clock, which starts high so that the first
  // edge is a falling one. The functional inputs stay open, since no flop
  // reads its D input while scan_en is high.
  logic                   clk       = 1'b1;
  logic                   scan_en   = 1'b1;
  logic                   test_mode = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

`ifdef MEQ_SCAN_TOP
  meq_top dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .clk_reg   (clk),
    .rst_reg_n (1'b0),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  meq_cluster dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ===========================================================================
  // Shift
  // ===========================================================================

  // A chain of length L shows the bit shifted in at cycle t on scan_out at
  // cycle t + L, complemented where it inverts. The flops start unknown, so
  // scan_out must stay X until cycle L; a shorter chain shows a known bit
  // earlier and a longer one is still X in the window.
  logic [SCAN_CHAINS-1:0] shifted [CYCLES];
  int                     first_known [SCAN_CHAINS];
  int                     mismatches  [SCAN_CHAINS];
  bit                     good        [SCAN_CHAINS];
  int                     length      [SCAN_CHAINS];
  int                     failed = 0;
  int                     seed   = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      length[chain]      = SCAN_LENGTHS[chain*16 +: 16];
      first_known[chain] = -1;
      mismatches[chain]  = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= length[chain] && cycle < length[chain] + WINDOW
            && scan_out[chain] !== (shifted[cycle - length[chain]][chain] ^ SCAN_INVERT[chain])) begin
          mismatches[chain]++;
        end
      end
      shifted[cycle] = SCAN_CHAINS'({$urandom, $urandom, $urandom});
      scan_in = shifted[cycle];
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      good[chain] = first_known[chain] == length[chain] && mismatches[chain] == 0;
      $display("scan chain %2d  %s  length %4d  first known %4d  inverts %0d  mismatches %3d  %s",
               chain, SCAN_REGISTER_CLOCK[chain] ? "clk_reg" : "clk    ", length[chain],
               first_known[chain], SCAN_INVERT[chain], mismatches[chain], good[chain] ? "ok" : "FAIL");
      if (!good[chain]) failed++;
    end

    if (failed == 0) begin
      $display("SCAN PASS  %0d chains, %0d cycles", SCAN_CHAINS, CYCLES);
    end else begin
      $error("SCAN FAIL  %0d of %0d chains", failed, SCAN_CHAINS);
    end
    $finish;
  end

endmodule
