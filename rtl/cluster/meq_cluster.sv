// -----------------------------------------------------------------------------
// meq_cluster.sv  Equalizer partition for sixteen antennas
// -----------------------------------------------------------------------------

module meq_cluster
  import meq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Samples
  input  logic                              smp_valid,
  input  logic                              smp_word,
  input  logic [SAMPLE_WORD_BITS-1:0]       smp_data,
  input  logic                              smp_start,
  input  logic [SUBBAND_BITS-1:0]           smp_subband,

  // Channel estimates
  input  logic                              est_valid,
  input  logic                              est_first,
  input  logic [SUBBAND_BITS-1:0]           est_subband,
  input  logic [RHO_BITS-1:0]               est_rho,
  input  logic [BEAT_BITS-1:0]              est_data,
  input  logic                              est_complete,
  input  logic                              est_discard,
  output logic                              est_ready,

  // Commit
  input  logic                              cmt_valid,
  input  logic [SUBBAND_BITS-1:0]           cmt_subband,

  // Local estimates
  output logic                              loc_valid,
  output logic [2:0]                        loc_layer,
  output logic [2*LOCAL_BITS-1:0]           loc_data,

  // Variance reports
  output logic                              var_valid,
  output logic [SUBBAND_BITS-1:0]           var_subband,
  output logic [2:0]                        var_layer,
  output logic [VARIANCE_BITS-1:0]          var_data,

  // Scan
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [CLUSTER_SCAN_CHAINS-1:0]    scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0]    scan_out
);

endmodule
