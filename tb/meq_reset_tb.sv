// -----------------------------------------------------------------------------
// meq_reset_tb.sv  Four-state reset check of meq_top from an unknown start
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module meq_reset_tb;

  import meq_pkg::*;

  localparam real CORE_PERIOD_NS = 0.714;
  localparam real REG_PERIOD_NS  = 20.0;

  localparam int HOLD_CYCLES = 4;
  localparam int RUN_CYCLES  = 40;

  // ===========================================================================
  // Clocks and design
  // ===========================================================================

  logic clk       = 1'b0;
  logic clk_reg   = 1'b0;
  logic rst_n     = 1'bx;
  logic rst_reg_n = 1'bx;

  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  // The register clock is offset so that its edges never meet the core's.
  initial begin
    #3.1;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  logic                        est_ready;
  logic                        out_valid;
  logic                        out_sos;
  logic [2:0]                  out_layer;
  logic [OUTPUT_BITS-1:0]      out_data;
  logic                        reg_ack;
  logic [REG_DATA_BITS-1:0]    reg_read_data;
  logic [TOP_SCAN_CHAINS-1:0]  scan_out;

  logic                        reg_req     = 1'b0;
  logic [REG_ADDRESS_BITS-1:0] reg_address = '0;

  // Other inputs idle at 0, as in the functional mode
  meq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .smp_valid      (1'b0),
    .smp_sos        (1'b0),
    .smp_data       ('0),
    .est_valid      (1'b0),
    .est_first      (1'b0),
    .est_subband    ('0),
    .est_data       ('0),
    .est_ready      (est_ready),
    .out_valid      (out_valid),
    .out_sos        (out_sos),
    .out_layer      (out_layer),
    .out_data       (out_data),
    .reg_req        (reg_req),
    .reg_write      (1'b0),
    .reg_address    (reg_address),
    .reg_write_data ('0),
    .reg_ack        (reg_ack),
    .reg_read_data  (reg_read_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  string phase       = "power-on";
  bit    checking    = 1'b0;
  int    unknown     [string];
  string first_phase [string];
  real   first_time  [string];

  function automatic void expect_known(string name, logic [REG_DATA_BITS-1:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name]     = 0;
        first_phase[name] = phase;
        first_time[name]  = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      expect_known("est_ready", est_ready);
      expect_known("out_valid", out_valid);
      expect_known("out_sos", out_sos);
      expect_known("out_layer", out_layer);
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        expect_known($sformatf("u_cluster_%0d.loc_valid", cluster), dut.cl_loc_valid[cluster]);
        expect_known($sformatf("u_cluster_%0d.var_valid", cluster), dut.cl_var_valid[cluster]);
        expect_known($sformatf("u_cluster_%0d.est_ready", cluster), dut.cl_est_ready[cluster]);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      expect_known("reg_ack", reg_ack);
      if (reg_ack === 1'b0) begin
        expect_known("reg_read_data", reg_read_data);
      end
    end
  end

  // Outputs that the interface fixes while both resets are held
  int held_wrong = 0;

  task automatic expect_held(string name, logic value);
    if (value !== 1'b0) begin
      $display("held     %s is %b in reset, not 0", name, value);
      held_wrong++;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic run(int cycles);
    repeat (cycles) @(negedge clk_reg);
    $display("%10.1f ns  %s: est_ready %b, out_valid %b, out_layer %b, reg_ack %b",
             $realtime, phase, est_ready, out_valid, out_layer, reg_ack);
  endtask

  // One read of STATUS after each release, so that reg_ack and
  // reg_read_data also move while they are checked
  task automatic read_status();
    @(negedge clk_reg);
    reg_address = 6'h03;
    reg_req     = 1'b1;
    wait (reg_ack === 1'b1);
    $display("%10.1f ns  %s: STATUS reads %h", $realtime, phase, reg_read_data);
    @(negedge clk_reg) reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    #10us;
    $error("RESET FAIL  watchdog: the sequence did not finish within 10 us");
    $finish;
  end

  initial begin
    // The design's assertions wait for the first reset, since every one of
    // them sees unknown state before it.
    $assertoff;

    // Both clocks run with the resets unknown, then both resets are applied
    run(2);
    phase = "both asserted";
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    run(HOLD_CYCLES);
    expect_held("est_ready", est_ready);
    expect_held("out_valid", out_valid);
    expect_held("reg_ack", reg_ack);

    phase = "both released";
    @(negedge clk_reg) rst_reg_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    checking = 1'b1;
    $asserton;
    run(RUN_CYCLES);
    read_status();

    // Each reset alone, with the other domain running
    phase = "rst_n alone";
    @(negedge clk) rst_n = 1'b0;
    run(HOLD_CYCLES);
    @(negedge clk) rst_n = 1'b1;
    run(RUN_CYCLES);
    read_status();

    phase = "rst_reg_n alone";
    @(negedge clk_reg) rst_reg_n = 1'b0;
    run(HOLD_CYCLES);
    @(negedge clk_reg) rst_reg_n = 1'b1;
    run(RUN_CYCLES);
    read_status();

    foreach (unknown[name]) begin
      $display("unknown  %s in %0d samples, first at %0.3f ns (%s)",
               name, unknown[name], first_time[name], first_phase[name]);
    end
    if (unknown.num() == 0 && held_wrong == 0) begin
      $display("RESET PASS  no control output unknown after reset");
    end else begin
      $error("RESET FAIL  %0d outputs unknown after reset, %0d wrong in reset",
             unknown.num(), held_wrong);
    end
    $finish;
  end

endmodule
