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

  // The weight macros are read FUSION_DELAY cycles after smp_start reaches
  // the partitions, and a commit writes them as many cycles after cmt_valid.
  // Reads and writes reach the macros two cycles after their request.
  localparam int STRIP_STAGES = 2;
  localparam int FUSION_DELAY = LOCAL_LATENCY - 2;
  localparam int ACCESS_DELAY = 2;
  localparam int READ_DELAY   = STRIP_STAGES + FUSION_DELAY - ACCESS_DELAY;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic                reset_n;
  logic [CLUSTERS-1:0] cluster_reset_n;

  meq_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  always_ff @(posedge clk) begin
    cluster_reset_n <= {CLUSTERS{reset_n}};
  end

  // ===========================================================================
  // Register port and configuration crossing
  // ===========================================================================

  logic                reg_reset_n;
  logic                config_send;
  logic [RHO_BITS-1:0] reg_rho;
  logic [RB_BITS-1:0]  reg_rb0;
  logic [RB_BITS-1:0]  reg_rb1;
  logic                change_pending;
  logic                core_in_reset;
  logic                core_configured;
  logic                counter_request;
  logic [1:0]          counter_select;
  logic                counter_done;
  logic [15:0]         counter_value;

  logic                config_valid;
  logic [RHO_BITS-1:0] config_rho;
  logic [RB_BITS-1:0]  config_rb0;
  logic [RB_BITS-1:0]  config_rb1;
  logic [15:0]         overrun_count;
  logic [15:0]         framing_count;
  logic [15:0]         link_count;
  logic [15:0]         commit_count;

  meq_register_port u_register_port (
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_ack         (reg_ack),
    .reg_read_data   (reg_read_data),
    .reg_reset_n     (reg_reset_n),
    .config_send     (config_send),
    .config_rho      (reg_rho),
    .config_rb0      (reg_rb0),
    .config_rb1      (reg_rb1),
    .change_pending  (change_pending),
    .core_in_reset   (core_in_reset),
    .core_configured (core_configured),
    .counter_request (counter_request),
    .counter_select  (counter_select),
    .counter_done    (counter_done),
    .counter_value   (counter_value)
  );

  meq_config_sync u_config_sync (
    .clk_reg         (clk_reg),
    .reg_reset_n     (reg_reset_n),
    .config_send     (config_send),
    .reg_rho         (reg_rho),
    .reg_rb0         (reg_rb0),
    .reg_rb1         (reg_rb1),
    .change_pending  (change_pending),
    .core_in_reset   (core_in_reset),
    .core_configured (core_configured),
    .counter_request (counter_request),
    .counter_select  (counter_select),
    .counter_done    (counter_done),
    .counter_value   (counter_value),
    .clk             (clk),
    .reset_n         (reset_n),
    .config_valid    (config_valid),
    .config_rho      (config_rho),
    .config_rb0      (config_rb0),
    .config_rb1      (config_rb1),
    .overrun_count   (overrun_count),
    .framing_count   (framing_count),
    .link_count      (link_count),
    .commit_count    (commit_count)
  );

  // ===========================================================================
  // Partition nets
  // ===========================================================================

  logic [CLUSTERS-1:0]                     cl_smp_valid;
  logic [CLUSTERS-1:0]                     cl_smp_word;
  logic [CLUSTERS*SAMPLE_WORD_BITS-1:0]    cl_smp_data;
  logic [CLUSTERS-1:0]                     cl_smp_start;
  logic [CLUSTERS*SUBBAND_BITS-1:0]        cl_smp_subband;
  logic [CLUSTERS-1:0]                     cl_est_valid;
  logic [CLUSTERS-1:0]                     cl_est_first;
  logic [CLUSTERS*SUBBAND_BITS-1:0]        cl_est_subband;
  logic [CLUSTERS*RHO_BITS-1:0]            cl_est_rho;
  logic [CLUSTERS*BEAT_BITS-1:0]           cl_est_data;
  logic [CLUSTERS-1:0]                     cl_est_complete;
  logic [CLUSTERS-1:0]                     cl_est_discard;
  logic [CLUSTERS-1:0]                     cl_est_ready;
  logic [CLUSTERS-1:0]                     cl_cmt_valid;
  logic [CLUSTERS*SUBBAND_BITS-1:0]        cl_cmt_subband;
  logic [CLUSTERS-1:0]                     cl_loc_valid;
  logic [CLUSTERS*3-1:0]                   cl_loc_layer;
  logic [CLUSTERS*2*LOCAL_BITS-1:0]        cl_loc_data;
  logic [CLUSTERS-1:0]                     cl_var_valid;
  logic [CLUSTERS*SUBBAND_BITS-1:0]        cl_var_subband;
  logic [CLUSTERS*3-1:0]                   cl_var_layer;
  logic [CLUSTERS*VARIANCE_BITS-1:0]       cl_var_data;

  // ===========================================================================
  // Sample distributor
  // ===========================================================================

  logic                    start;
  logic [SUBBAND_BITS-1:0] start_subband;
  logic [SUBBAND_BITS-1:0] next_subband;
  logic                    stream_idle;
  logic                    read_start;
  logic [SUBBAND_BITS-1:0] read_subband;
  logic                    read_sos;

  meq_distributor #(
    .READ_DELAY (READ_DELAY)
  ) u_distributor (
    .clk             (clk),
    .reset_n         (reset_n),
    .smp_valid       (smp_valid),
    .smp_sos         (smp_sos),
    .smp_data        (smp_data),
    .config_valid    (config_valid),
    .config_rb0      (config_rb0),
    .config_rb1      (config_rb1),
    .cluster_valid   (cl_smp_valid),
    .cluster_word    (cl_smp_word),
    .cluster_data    (cl_smp_data),
    .cluster_start   (cl_smp_start),
    .cluster_subband (cl_smp_subband),
    .start           (start),
    .start_subband   (start_subband),
    .next_subband    (next_subband),
    .stream_idle     (stream_idle),
    .read_start      (read_start),
    .read_subband    (read_subband),
    .read_sos        (read_sos),
    .overrun_count   (overrun_count),
    .framing_count   (framing_count)
  );

  // ===========================================================================
  // Estimate router
  // ===========================================================================

  meq_estimate_router u_estimate_router (
    .clk              (clk),
    .reset_n          (reset_n),
    .est_valid        (est_valid),
    .est_first        (est_first),
    .est_subband      (est_subband),
    .est_data         (est_data),
    .est_ready        (est_ready),
    .config_valid     (config_valid),
    .config_rho       (config_rho),
    .cluster_ready    (cl_est_ready),
    .cluster_valid    (cl_est_valid),
    .cluster_first    (cl_est_first),
    .cluster_subband  (cl_est_subband),
    .cluster_rho      (cl_est_rho),
    .cluster_data     (cl_est_data),
    .cluster_complete (cl_est_complete),
    .cluster_discard  (cl_est_discard),
    .link_count       (link_count)
  );

  // ===========================================================================
  // Normalizer and weight store
  // ===========================================================================

  logic                                write_start;
  logic [SUBBAND_BITS-1:0]             write_subband;
  logic [LAYERS*WEIGHT_ENTRY_BITS-1:0] write_data;
  logic                                write_done;

  meq_normalizer #(
    .WRITE_DELAY (READ_DELAY)
  ) u_normalizer (
    .clk           (clk),
    .reset_n       (reset_n),
    .var_valid     (cl_var_valid),
    .var_subband   (cl_var_subband),
    .var_layer     (cl_var_layer),
    .var_data      (cl_var_data),
    .start         (start),
    .start_subband (start_subband),
    .next_subband  (next_subband),
    .stream_idle   (stream_idle),
    .cmt_valid     (cl_cmt_valid),
    .cmt_subband   (cl_cmt_subband),
    .write_start   (write_start),
    .write_subband (write_subband),
    .write_data    (write_data),
    .write_done    (write_done),
    .commit_count  (commit_count)
  );

  logic                         store_request;
  logic [SUBBAND_BITS-1:0]      store_subband;
  logic [2:0]                   store_layer;
  logic [WEIGHT_ENTRY_BITS-1:0] store_entry;
  logic                         store_committed;

  meq_weight_store u_weight_store (
    .clk            (clk),
    .reset_n        (reset_n),
    .read_request   (store_request),
    .read_subband   (store_subband),
    .read_layer     (store_layer),
    .read_entry     (store_entry),
    .read_committed (store_committed),
    .write_start    (write_start),
    .write_subband  (write_subband),
    .write_data     (write_data),
    .write_done     (write_done)
  );

  // ===========================================================================
  // Fusion
  // ===========================================================================

  meq_fusion u_fusion (
    .clk             (clk),
    .reset_n         (reset_n),
    .read_start      (read_start),
    .read_subband    (read_subband),
    .read_sos        (read_sos),
    .store_request   (store_request),
    .store_subband   (store_subband),
    .store_layer     (store_layer),
    .store_entry     (store_entry),
    .store_committed (store_committed),
    .loc_valid       (cl_loc_valid),
    .loc_layer       (cl_loc_layer),
    .loc_data        (cl_loc_data),
    .out_valid       (out_valid),
    .out_sos         (out_sos),
    .out_layer       (out_layer),
    .out_data        (out_data)
  );

  // ===========================================================================
  // Partitions
  // ===========================================================================

  // Chains 0 to 63 pass through the partitions. The top's own chains are
  // stitched in the layout, so their outputs are tied here.
  assign scan_out[TOP_SCAN_CHAINS-1:CLUSTERS*CLUSTER_SCAN_CHAINS] = '0;

  meq_cluster u_cluster_0 (
    .clk          (clk),
    .rst_n        (cluster_reset_n[0]),
    .smp_valid    (cl_smp_valid[0]),
    .smp_word     (cl_smp_word[0]),
    .smp_data     (cl_smp_data[0*SAMPLE_WORD_BITS +: SAMPLE_WORD_BITS]),
    .smp_start    (cl_smp_start[0]),
    .smp_subband  (cl_smp_subband[0*SUBBAND_BITS +: SUBBAND_BITS]),
    .est_valid    (cl_est_valid[0]),
    .est_first    (cl_est_first[0]),
    .est_subband  (cl_est_subband[0*SUBBAND_BITS +: SUBBAND_BITS]),
    .est_rho      (cl_est_rho[0*RHO_BITS +: RHO_BITS]),
    .est_data     (cl_est_data[0*BEAT_BITS +: BEAT_BITS]),
    .est_complete (cl_est_complete[0]),
    .est_discard  (cl_est_discard[0]),
    .est_ready    (cl_est_ready[0]),
    .cmt_valid    (cl_cmt_valid[0]),
    .cmt_subband  (cl_cmt_subband[0*SUBBAND_BITS +: SUBBAND_BITS]),
    .loc_valid    (cl_loc_valid[0]),
    .loc_layer    (cl_loc_layer[0*3 +: 3]),
    .loc_data     (cl_loc_data[0*2*LOCAL_BITS +: 2*LOCAL_BITS]),
    .var_valid    (cl_var_valid[0]),
    .var_subband  (cl_var_subband[0*SUBBAND_BITS +: SUBBAND_BITS]),
    .var_layer    (cl_var_layer[0*3 +: 3]),
    .var_data     (cl_var_data[0*VARIANCE_BITS +: VARIANCE_BITS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out     (scan_out[0*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

  meq_cluster u_cluster_1 (
    .clk          (clk),
    .rst_n        (cluster_reset_n[1]),
    .smp_valid    (cl_smp_valid[1]),
    .smp_word     (cl_smp_word[1]),
    .smp_data     (cl_smp_data[1*SAMPLE_WORD_BITS +: SAMPLE_WORD_BITS]),
    .smp_start    (cl_smp_start[1]),
    .smp_subband  (cl_smp_subband[1*SUBBAND_BITS +: SUBBAND_BITS]),
    .est_valid    (cl_est_valid[1]),
    .est_first    (cl_est_first[1]),
    .est_subband  (cl_est_subband[1*SUBBAND_BITS +: SUBBAND_BITS]),
    .est_rho      (cl_est_rho[1*RHO_BITS +: RHO_BITS]),
    .est_data     (cl_est_data[1*BEAT_BITS +: BEAT_BITS]),
    .est_complete (cl_est_complete[1]),
    .est_discard  (cl_est_discard[1]),
    .est_ready    (cl_est_ready[1]),
    .cmt_valid    (cl_cmt_valid[1]),
    .cmt_subband  (cl_cmt_subband[1*SUBBAND_BITS +: SUBBAND_BITS]),
    .loc_valid    (cl_loc_valid[1]),
    .loc_layer    (cl_loc_layer[1*3 +: 3]),
    .loc_data     (cl_loc_data[1*2*LOCAL_BITS +: 2*LOCAL_BITS]),
    .var_valid    (cl_var_valid[1]),
    .var_subband  (cl_var_subband[1*SUBBAND_BITS +: SUBBAND_BITS]),
    .var_layer    (cl_var_layer[1*3 +: 3]),
    .var_data     (cl_var_data[1*VARIANCE_BITS +: VARIANCE_BITS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out     (scan_out[1*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

  meq_cluster u_cluster_2 (
    .clk          (clk),
    .rst_n        (cluster_reset_n[2]),
    .smp_valid    (cl_smp_valid[2]),
    .smp_word     (cl_smp_word[2]),
    .smp_data     (cl_smp_data[2*SAMPLE_WORD_BITS +: SAMPLE_WORD_BITS]),
    .smp_start    (cl_smp_start[2]),
    .smp_subband  (cl_smp_subband[2*SUBBAND_BITS +: SUBBAND_BITS]),
    .est_valid    (cl_est_valid[2]),
    .est_first    (cl_est_first[2]),
    .est_subband  (cl_est_subband[2*SUBBAND_BITS +: SUBBAND_BITS]),
    .est_rho      (cl_est_rho[2*RHO_BITS +: RHO_BITS]),
    .est_data     (cl_est_data[2*BEAT_BITS +: BEAT_BITS]),
    .est_complete (cl_est_complete[2]),
    .est_discard  (cl_est_discard[2]),
    .est_ready    (cl_est_ready[2]),
    .cmt_valid    (cl_cmt_valid[2]),
    .cmt_subband  (cl_cmt_subband[2*SUBBAND_BITS +: SUBBAND_BITS]),
    .loc_valid    (cl_loc_valid[2]),
    .loc_layer    (cl_loc_layer[2*3 +: 3]),
    .loc_data     (cl_loc_data[2*2*LOCAL_BITS +: 2*LOCAL_BITS]),
    .var_valid    (cl_var_valid[2]),
    .var_subband  (cl_var_subband[2*SUBBAND_BITS +: SUBBAND_BITS]),
    .var_layer    (cl_var_layer[2*3 +: 3]),
    .var_data     (cl_var_data[2*VARIANCE_BITS +: VARIANCE_BITS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out     (scan_out[2*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

  meq_cluster u_cluster_3 (
    .clk          (clk),
    .rst_n        (cluster_reset_n[3]),
    .smp_valid    (cl_smp_valid[3]),
    .smp_word     (cl_smp_word[3]),
    .smp_data     (cl_smp_data[3*SAMPLE_WORD_BITS +: SAMPLE_WORD_BITS]),
    .smp_start    (cl_smp_start[3]),
    .smp_subband  (cl_smp_subband[3*SUBBAND_BITS +: SUBBAND_BITS]),
    .est_valid    (cl_est_valid[3]),
    .est_first    (cl_est_first[3]),
    .est_subband  (cl_est_subband[3*SUBBAND_BITS +: SUBBAND_BITS]),
    .est_rho      (cl_est_rho[3*RHO_BITS +: RHO_BITS]),
    .est_data     (cl_est_data[3*BEAT_BITS +: BEAT_BITS]),
    .est_complete (cl_est_complete[3]),
    .est_discard  (cl_est_discard[3]),
    .est_ready    (cl_est_ready[3]),
    .cmt_valid    (cl_cmt_valid[3]),
    .cmt_subband  (cl_cmt_subband[3*SUBBAND_BITS +: SUBBAND_BITS]),
    .loc_valid    (cl_loc_valid[3]),
    .loc_layer    (cl_loc_layer[3*3 +: 3]),
    .loc_data     (cl_loc_data[3*2*LOCAL_BITS +: 2*LOCAL_BITS]),
    .var_valid    (cl_var_valid[3]),
    .var_subband  (cl_var_subband[3*SUBBAND_BITS +: SUBBAND_BITS]),
    .var_layer    (cl_var_layer[3*3 +: 3]),
    .var_data     (cl_var_data[3*VARIANCE_BITS +: VARIANCE_BITS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out     (scan_out[3*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

endmodule
