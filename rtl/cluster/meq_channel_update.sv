// -----------------------------------------------------------------------------
// meq_channel_update.sv  Channel estimates to solved filter images
// -----------------------------------------------------------------------------

module meq_channel_update import meq_pkg::*; (
  input  logic                                             clk,
  input  logic                                             reset_n,
  input  logic                                             test_mode,

  // Estimate beats
  input  logic                                             est_valid,
  input  logic                                             est_first,
  input  logic [SUBBAND_BITS-1:0]                          est_subband,
  input  logic [RHO_BITS-1:0]                              est_rho,
  input  logic [BEAT_BITS-1:0]                             est_data,
  input  logic                                             est_complete,
  input  logic                                             est_discard,
  output logic                                             est_ready,

  // Variance reports
  output logic                                             var_valid,
  output logic [SUBBAND_BITS-1:0]                          var_subband,
  output logic [2:0]                                       var_layer,
  output logic [VARIANCE_BITS-1:0]                         var_data,

  // Commit buffers
  output logic [COMMIT_BUFFERS-1:0]                        buffer_full,
  output logic [COMMIT_BUFFERS-1:0][SUBBAND_BITS-1:0]      buffer_subband,
  output logic                                             buffer_oldest,
  output logic [COMMIT_BUFFERS-1:0][FILTER_IMAGE_BITS-1:0] buffer_image,
  input  logic [COMMIT_BUFFERS-1:0]                        buffer_release
);

  // ===========================================================================
  // Estimate stage
  // ===========================================================================

  logic                                       queue_valid;
  logic [2:0]                                 queue_slot;
  logic                                       queue_take;
  logic                                       slot_release;
  logic [STAGING_SLOTS-1:0][SUBBAND_BITS-1:0] slot_subband;
  logic [STAGING_SLOTS-1:0][RHO_BITS-1:0]     slot_rho;

  logic                                       gram_request;
  logic [2:0]                                 gram_slot;
  logic [3:0]                                 gram_word;
  logic                                       gram_grant;
  logic                                       gram_valid;
  logic                                       filter_request;
  logic [2:0]                                 filter_slot;
  logic [3:0]                                 filter_word;
  logic                                       filter_grant;
  logic                                       filter_valid;
  logic [255:0]                               read_data;

  meq_estimate_stage u_estimate (
    .clk            (clk),
    .reset_n        (reset_n),
    .est_valid      (est_valid),
    .est_first      (est_first),
    .est_subband    (est_subband),
    .est_rho        (est_rho),
    .est_data       (est_data),
    .est_complete   (est_complete),
    .est_discard    (est_discard),
    .est_ready      (est_ready),
    .queue_valid    (queue_valid),
    .queue_slot     (queue_slot),
    .queue_take     (queue_take),
    .slot_release   (slot_release),
    .release_slot   (filter_slot),
    .slot_subband   (slot_subband),
    .slot_rho       (slot_rho),
    .gram_request   (gram_request),
    .gram_slot      (gram_slot),
    .gram_word      (gram_word),
    .gram_grant     (gram_grant),
    .gram_valid     (gram_valid),
    .filter_request (filter_request),
    .filter_slot    (filter_slot),
    .filter_word    (filter_word),
    .filter_grant   (filter_grant),
    .filter_valid   (filter_valid),
    .read_data      (read_data)
  );

  // ===========================================================================
  // Gram section
  // ===========================================================================

  logic        load_ready;
  logic        load_valid;
  logic [5:0]  load_index;
  logic [35:0] load_value;
  logic        load_last;

  meq_gram u_gram (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .queue_valid  (queue_valid),
    .queue_slot   (queue_slot),
    .queue_take   (queue_take),
    .slot         (gram_slot),
    .rho          (slot_rho[gram_slot]),
    .read_request (gram_request),
    .read_word    (gram_word),
    .read_grant   (gram_grant),
    .read_valid   (gram_valid),
    .read_data    (read_data),
    .load_ready   (load_ready),
    .load_valid   (load_valid),
    .load_index   (load_index),
    .load_value   (load_value),
    .load_last    (load_last)
  );

  // ===========================================================================
  // Solver
  // ===========================================================================

  logic                           buffer_free;
  logic                           fill_start;
  logic [2:0]                     fill_slot;
  logic [7:0][VARIANCE_BITS-1:0]  fill_variance;
  logic                           coefficient_shift;
  logic [1:0]                     coefficient_group;
  logic [COEFFICIENT_BITS-1:0]    coefficient_data;
  logic                           fill_done;

  meq_solver u_solver (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .load_ready        (load_ready),
    .load_valid        (load_valid),
    .load_index        (load_index),
    .load_value        (load_value),
    .load_last         (load_last),
    .load_slot         (gram_slot),
    .slot_rho          (slot_rho),
    .read_request      (filter_request),
    .read_slot         (filter_slot),
    .read_word         (filter_word),
    .read_grant        (filter_grant),
    .read_valid        (filter_valid),
    .read_data         (read_data),
    .slot_release      (slot_release),
    .buffer_free       (buffer_free),
    .fill_start        (fill_start),
    .fill_slot         (fill_slot),
    .fill_variance     (fill_variance),
    .coefficient_shift (coefficient_shift),
    .coefficient_group (coefficient_group),
    .coefficient_data  (coefficient_data),
    .fill_done         (fill_done)
  );

  // ===========================================================================
  // Commit buffers
  // ===========================================================================

  meq_commit_buffer u_commit (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .free              (buffer_free),
    .fill_start        (fill_start),
    .fill_subband      (slot_subband[fill_slot]),
    .fill_variance     (fill_variance),
    .coefficient_shift (coefficient_shift),
    .coefficient_group (coefficient_group),
    .coefficient_data  (coefficient_data),
    .fill_done         (fill_done),
    .var_valid         (var_valid),
    .var_subband       (var_subband),
    .var_layer         (var_layer),
    .var_data          (var_data),
    .buffer_full       (buffer_full),
    .buffer_subband    (buffer_subband),
    .buffer_oldest     (buffer_oldest),
    .buffer_image      (buffer_image),
    .buffer_release    (buffer_release)
  );

endmodule
