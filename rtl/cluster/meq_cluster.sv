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

  localparam int SELECT_STAGE  = 3;
  localparam int PRODUCT_STAGE = 4;
  localparam int GROUP_STAGE   = 5;
  localparam int FINAL_STAGE   = (LAYER_CYCLES == 1) ? 7 : 6;
  localparam int VECTOR_BITS   = CLUSTER_WORDS * SAMPLE_WORD_BITS;

  typedef struct packed {
    logic       active;
    logic       valid;
    logic [2:0] layer;
    logic       half;
    logic       entry;
  } layer_state_t;

  logic                                         reset_n;

  logic                                         smp_valid_q;
  logic                                         smp_word_q;
  logic [SAMPLE_WORD_BITS-1:0]                  smp_data_q;
  logic                                         smp_start_q;
  logic [SUBBAND_BITS-1:0]                      smp_subband_q;
  logic                                         est_valid_q;
  logic                                         est_first_q;
  logic [SUBBAND_BITS-1:0]                      est_subband_q;
  logic [RHO_BITS-1:0]                          est_rho_q;
  logic [BEAT_BITS-1:0]                         est_data_q;
  logic                                         est_complete_q;
  logic                                         est_discard_q;
  logic                                         cmt_valid_q;
  logic [SUBBAND_BITS-1:0]                      cmt_subband_q;

  logic                                         update_ready;
  logic                                         update_var_valid;
  logic [SUBBAND_BITS-1:0]                      update_var_subband;
  logic [2:0]                                   update_var_layer;
  logic [VARIANCE_BITS-1:0]                     update_var_data;
  logic [COMMIT_BUFFERS-1:0]                    buffer_full;
  logic [COMMIT_BUFFERS-1:0][SUBBAND_BITS-1:0]  buffer_subband;
  logic                                         buffer_oldest;
  logic [COMMIT_BUFFERS-1:0][FILTER_IMAGE_BITS-1:0] buffer_image;
  logic [COMMIT_BUFFERS-1:0]                    buffer_release;

  logic                                         start_entry;
  logic                                         start_valid;
  logic [3:0]                                   start_macro;
  logic [SUBBAND_BITS+2:0]                      start_address;

  layer_state_t                                 issue_q;
  layer_state_t                                 issue_next;
  logic [3:0]                                   issue_macro_q;
  logic [3:0]                                   macro_next;
  logic [7:0]                                   issue_address_q;
  logic [7:0]                                   address_next;
  logic [4:0]                                   macro_step;
  logic [FILTER_MACROS-1:0]                     start_window;
  logic [FILTER_MACROS-1:0]                     issue_window_q;
  logic [FILTER_MACROS-1:0]                     window_next;
  logic [FILTER_MACROS-1:0]                     step_window_q;
  logic                                         step_next_q;
  logic [FILTER_MACROS-1:0]                     read_mask_q;
  logic [FILTER_MACROS-1:0]                     lookahead_mask;
  layer_state_t [FINAL_STAGE:1]                 stage_q;

  logic [2:0]                                   write_valid;
  logic [2:0][1:0]                              write_slot;
  logic [2:0][7:0]                              write_address;
  logic [2:0][127:0]                            write_data;

  logic [LANES*2*COEFFICIENT_BITS-1:0]          coefficients;
  logic [VECTOR_BITS-1:0]                       sample_vector;
  logic                                         vector_load;
  logic                                         select_active;
  logic                                         product_active;
  logic                                         tree_active;
  logic                                         final_active;
  logic [1:0][25:0]                             partial_real;
  logic [1:0][25:0]                             partial_imag;

  // ===========================================================================
  // Reset and scan
  // ===========================================================================

  meq_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // ===========================================================================
  // Input registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      smp_valid_q    <= 1'b0;
      smp_start_q    <= 1'b0;
      est_valid_q    <= 1'b0;
      est_complete_q <= 1'b0;
      est_discard_q  <= 1'b0;
      cmt_valid_q    <= 1'b0;
    end else begin
      smp_valid_q    <= smp_valid;
      smp_start_q    <= smp_start;
      est_valid_q    <= est_valid;
      est_complete_q <= est_complete;
      est_discard_q  <= est_discard;
      cmt_valid_q    <= cmt_valid;
    end
    smp_word_q    <= smp_word;
    smp_data_q    <= smp_data;
    smp_subband_q <= smp_subband;
    est_first_q   <= est_first;
    est_subband_q <= est_subband;
    est_rho_q     <= est_rho;
    est_data_q    <= est_data;
    cmt_subband_q <= cmt_subband;
  end

  // ===========================================================================
  // Channel update
  // ===========================================================================

  meq_channel_update u_update (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .est_valid      (est_valid_q),
    .est_first      (est_first_q),
    .est_subband    (est_subband_q),
    .est_rho        (est_rho_q),
    .est_data       (est_data_q),
    .est_complete   (est_complete_q),
    .est_discard    (est_discard_q),
    .est_ready      (update_ready),
    .var_valid      (update_var_valid),
    .var_subband    (update_var_subband),
    .var_layer      (update_var_layer),
    .var_data       (update_var_data),
    .buffer_full    (buffer_full),
    .buffer_subband (buffer_subband),
    .buffer_oldest  (buffer_oldest),
    .buffer_image   (buffer_image),
    .buffer_release (buffer_release)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      est_ready <= 1'b0;
      var_valid <= 1'b0;
    end else begin
      est_ready <= update_ready;
      var_valid <= update_var_valid;
    end
    var_subband <= update_var_subband;
    var_layer   <= update_var_layer;
    var_data    <= update_var_data;
  end

  // ===========================================================================
  // Commit control
  // ===========================================================================

  meq_commit_control u_commit (
    .clk            (clk),
    .reset_n        (reset_n),
    .cmt_valid      (cmt_valid_q),
    .cmt_subband    (cmt_subband_q),
    .lookup_subband (smp_subband_q),
    .lookup_valid   (start_valid),
    .buffer_full    (buffer_full),
    .buffer_subband (buffer_subband),
    .buffer_oldest  (buffer_oldest),
    .buffer_image   (buffer_image),
    .buffer_release (buffer_release),
    .read_mask      (read_mask_q),
    .read_mask_next (lookahead_mask),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // ===========================================================================
  // Sample buffer
  // ===========================================================================

  meq_sample_buffer u_samples (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .smp_valid   (smp_valid_q),
    .smp_word    (smp_word_q),
    .smp_data    (smp_data_q),
    .smp_start   (smp_start_q),
    .start_entry (start_entry),
    .read_entry  (stage_q[SELECT_STAGE-1].entry),
    .read_vector (sample_vector)
  );

  // ===========================================================================
  // Layer sequencer, issue stage
  // ===========================================================================

  // Word 0 of subband s is global word 21s: address floor(7s/4), macro 9s mod 12.
  assign start_address = ({smp_subband_q, 3'b000} - {3'b000, smp_subband_q}) >> 2;

  always_comb begin
    case (smp_subband_q[1:0])
      2'd0:    start_macro = 4'd0;
      2'd1:    start_macro = 4'd9;
      2'd2:    start_macro = 4'd6;
      default: start_macro = 4'd3;
    endcase
  end

  // The three macros that a layer reads, from its first
  always_comb begin
    case (smp_subband_q[1:0])
      2'd0:    start_window = 12'h007;
      2'd1:    start_window = 12'hE00;
      2'd2:    start_window = 12'h1C0;
      default: start_window = 12'h038;
    endcase
  end

  // Layer u starts at word floor(5u/2), so the first word steps by 2 after an
  // even layer and by 3 after an odd one.
  assign macro_step = 5'(issue_macro_q) + (issue_q.layer[0] ? 5'd3 : 5'd2);

  always_comb begin
    issue_next   = issue_q;
    macro_next   = issue_macro_q;
    address_next = issue_address_q;
    window_next  = issue_window_q;
    if (smp_start_q) begin
      issue_next.active = 1'b1;
      issue_next.valid  = start_valid;
      issue_next.layer  = '0;
      issue_next.half   = 1'b0;
      issue_next.entry  = start_entry;
      macro_next        = start_macro;
      address_next      = 8'(start_address);
      window_next       = start_window;
    end else if (issue_q.active) begin
      if (LAYER_CYCLES > 1 && !issue_q.half) begin
        issue_next.half = 1'b1;
      end else begin
        issue_next.half  = 1'b0;
        issue_next.layer = issue_q.layer + 3'd1;
        if (issue_q.layer == 3'(LAYERS - 1)) begin
          issue_next.active = 1'b0;
        end
        if (issue_q.layer[0]) begin
          window_next = {issue_window_q[8:0], issue_window_q[11:9]};
        end else begin
          window_next = {issue_window_q[9:0], issue_window_q[11:10]};
        end
        if (macro_step >= 5'(FILTER_MACROS)) begin
          macro_next   = 4'(macro_step - 5'(FILTER_MACROS));
          address_next = issue_address_q + 8'd1;
        end else begin
          macro_next   = 4'(macro_step);
        end
      end
    end
  end

  // The commit schedule looks one cycle ahead. It takes every layer as read,
  // valid or not, which keeps the valid-bit lookup off its path. The window
  // of the following layer, and whether the next cycle steps to it, are
  // registered a cycle early, so that this path starts almost at registers.
  assign lookahead_mask = smp_start_q ? start_window : (step_next_q ? step_window_q : '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_next_q <= 1'b0;
    end else begin
      step_next_q <= issue_next.active && (LAYER_CYCLES == 1 || issue_next.half)
                  && issue_next.layer != 3'(LAYERS - 1);
    end
    if (issue_next.layer[0]) begin
      step_window_q <= {window_next[8:0], window_next[11:9]};
    end else begin
      step_window_q <= {window_next[9:0], window_next[11:10]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_q     <= '0;
      read_mask_q <= '0;
      stage_q     <= '0;
    end else begin
      issue_q     <= issue_next;
      read_mask_q <= issue_next.valid ? lookahead_mask : '0;
      stage_q     <= {stage_q[FINAL_STAGE-1:1], issue_q};
    end
    issue_macro_q   <= macro_next;
    issue_address_q <= address_next;
    issue_window_q  <= window_next;
  end

  // ===========================================================================
  // Filter store
  // ===========================================================================

  meq_filter_store u_store (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .read_mask     (read_mask_q),
    .read_macro    (issue_macro_q),
    .read_address  (issue_address_q),
    .read_odd      (issue_q.layer[0]),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_address (write_address),
    .write_data    (write_data),
    .coefficients  (coefficients)
  );

  // ===========================================================================
  // MAC array
  // ===========================================================================

  assign vector_load    = stage_q[SELECT_STAGE-1].active && stage_q[SELECT_STAGE-1].valid
                       && stage_q[SELECT_STAGE-1].layer == '0 && !stage_q[SELECT_STAGE-1].half;
  assign select_active  = stage_q[SELECT_STAGE].active && stage_q[SELECT_STAGE].valid;
  assign product_active = stage_q[PRODUCT_STAGE].active && stage_q[PRODUCT_STAGE].valid;
  assign tree_active    = (stage_q[GROUP_STAGE].active && stage_q[GROUP_STAGE].valid)
                       || (LAYER_CYCLES == 1 && stage_q[GROUP_STAGE+1].active && stage_q[GROUP_STAGE+1].valid);

  meq_mac_array u_array (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .vector_load    (vector_load),
    .sample_vector  (sample_vector),
    .select_active  (select_active),
    .coefficients   (coefficients),
    .product_active (product_active),
    .tree_active    (tree_active),
    .group_half     (stage_q[GROUP_STAGE].half),
    .partial_real   (partial_real),
    .partial_imag   (partial_imag)
  );

  // ===========================================================================
  // Output stage
  // ===========================================================================

  assign final_active = stage_q[FINAL_STAGE].active && (LAYER_CYCLES == 1 || stage_q[FINAL_STAGE].half);

  meq_output_stage u_output (
    .clk          (clk),
    .reset_n      (reset_n),
    .final_active (final_active),
    .final_valid  (stage_q[FINAL_STAGE].valid),
    .final_layer  (stage_q[FINAL_STAGE].layer),
    .partial_real (partial_real),
    .partial_imag (partial_imag),
    .loc_valid    (loc_valid),
    .loc_layer    (loc_layer),
    .loc_data     (loc_data)
  );

endmodule
