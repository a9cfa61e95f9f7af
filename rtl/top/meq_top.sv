// -----------------------------------------------------------------------------
// meq_top.sv  Mayhaw-MEQ top: distribution, fusion and register port
// -----------------------------------------------------------------------------

module meq_top
  import meq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clk_reg,
  input  logic                              rst_reg_n,

  // Samples
  input  logic                              smp_valid,
  input  logic                              smp_sos,
  input  logic [SAMPLE_WORD_BITS-1:0]       smp_data,

  // Channel estimates
  input  logic                              est_valid,
  input  logic                              est_first,
  input  logic [SUBBAND_BITS-1:0]           est_subband,
  input  logic [BEAT_BITS-1:0]              est_data,
  output logic                              est_ready,

  // Fused output
  output logic                              out_valid,
  output logic                              out_sos,
  output logic [2:0]                        out_layer,
  output logic [OUTPUT_BITS-1:0]            out_data,

  // Register port
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [REG_ADDRESS_BITS-1:0]       reg_address,
  input  logic [REG_DATA_BITS-1:0]          reg_write_data,
  output logic                              reg_ack,
  output logic [REG_DATA_BITS-1:0]          reg_read_data,

  // Scan
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]        scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]        scan_out
);

endmodule
