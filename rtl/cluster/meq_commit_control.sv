// -----------------------------------------------------------------------------
// meq_commit_control.sv  Filter valid bits and commit copy
// -----------------------------------------------------------------------------

module meq_commit_control
  import meq_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,

  // Commit from the input registers
  input  logic                                          cmt_valid,
  input  logic [SUBBAND_BITS-1:0]                       cmt_subband,

  // Valid bit of a starting vector
  input  logic                                          vector_start,
  input  logic [SUBBAND_BITS-1:0]                       lookup_subband,
  output logic                                          lookup_valid,

  // Layer that the issue stage holds in the next cycle
  input  logic                                          issue_next_active,
  input  logic [2:0]                                    issue_next_layer,
  input  logic                                          issue_next_half,

  // Commit buffers
  input  logic [COMMIT_BUFFERS-1:0]                     buffer_full,
  input  logic [COMMIT_BUFFERS-1:0][SUBBAND_BITS-1:0]   buffer_subband,
  input  logic                                          buffer_oldest,
  input  logic [COMMIT_BUFFERS-1:0][FILTER_IMAGE_BITS-1:0] buffer_image,
  output logic [COMMIT_BUFFERS-1:0]                     buffer_release,

  // Array reads in this cycle
  input  logic [FILTER_MACROS-1:0]                      read_mask,

  // Writes to the filter store, data one cycle after the request
  output logic [2:0]                                    write_valid,
  output logic [2:0][1:0]                               write_slot,
  output logic [2:0][7:0]                               write_address,
  output logic [2:0][127:0]                             write_data
);

  localparam int WORD_BITS   = 128;
  localparam int LANE_WORDS  = FILTER_WORDS / 3;
  localparam int LAYER_BITS  = CLUSTER_ANTENNAS * 2 * COEFFICIENT_BITS;

  // Last layer that reads word w; no layer reads the variances
  function automatic int last_layer(int w);
    return (w == FILTER_WORDS - 1) ? -1 : (WORD_BITS * w + WORD_BITS - 1) / LAYER_BITS;
  endfunction

  logic [SUBBANDS-1:0]                          subband_valid_q;
  logic [255:0]                                 valid_table;

  logic [COMMIT_BUFFERS-1:0]                    buffer_busy;
  logic [COMMIT_BUFFERS-1:0]                    buffer_match;
  logic                                         copy_start;
  logic                                         start_buffer;
  logic [SUBBAND_BITS+2:0]                      start_base;

  logic [SUBBAND_BITS-1:0]                      vector_subband_q;
  logic [SUBBAND_BITS-1:0]                      issue_subband;
  logic                                         old_next;
  logic                                         old_q;
  logic [3:0]                                   layers_issued;
  logic [2:0][LANE_WORDS-1:0]                   eligible_next;
  logic [2:0][LANE_WORDS-1:0]                   eligible_q;

  logic                                         copy_active_q;
  logic                                         copy_buffer_q;
  logic [LANE_WORDS-1:0][3:0]                   word_slot_q;
  logic [LANE_WORDS-1:0][7:0]                   word_address_q;
  logic [2:0][LANE_WORDS-1:0]                   pending_q;
  logic [COMMIT_BUFFERS-1:0]                    release_q;

  logic [1:0]                                   start_class;
  logic [2:0][3:0]                              lane_read;
  logic [2:0][LANE_WORDS-1:0]                   free;
  logic [2:0][LANE_WORDS-1:0]                   chosen;
  logic [2:0][LANE_WORDS-1:0]                   pending_left;
  logic                                         copy_done;

  logic [2:0][COMMIT_BUFFERS-1:0][LANE_WORDS-1:0] data_select_q;

  // ===========================================================================
  // Valid bits
  // ===========================================================================

  assign valid_table  = 256'(subband_valid_q);
  assign lookup_valid = valid_table[lookup_subband];

  // ===========================================================================
  // Start of a copy
  // ===========================================================================

  // A buffer that is being copied or released stays full for a cycle after
  // its last word, so it is kept out of the search for a second copy.
  assign buffer_busy = release_q | (copy_active_q ? COMMIT_BUFFERS'(1) << copy_buffer_q : '0);

  always_comb begin
    for (int b = 0; b < COMMIT_BUFFERS; b++) begin
      buffer_match[b] = buffer_full[b] && !buffer_busy[b] && (buffer_subband[b] == cmt_subband);
    end
  end

  assign copy_start   = cmt_valid && (|buffer_match);
  assign start_buffer = (&buffer_match) ? buffer_oldest : buffer_match[1];

  // Word 0 of subband s is global word 21s: address floor(7s/4), macro 9s mod 12.
  assign start_base = ({cmt_subband, 3'b000} - {3'b000, cmt_subband}) >> 2;

  // ===========================================================================
  // Words that the old vector has read
  // ===========================================================================

  // A vector that starts with the commit or earlier reads the old filter. Only
  // the one in the issue stage at the start of the copy can still read, and
  // only if it is of the committed subband. A word of s becomes eligible in
  // the cycle after that vector has issued the last layer that holds it. The
  // mask is formed from the next cycle's issue state and registered, so that
  // the schedule starts from registers.
  assign issue_subband = vector_start ? lookup_subband : vector_subband_q;

  assign old_next = issue_next_active
                 && (copy_start ? (issue_subband == cmt_subband) : (old_q && !vector_start));

  assign layers_issued = {1'b0, issue_next_layer} + {3'b000, issue_next_half};

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < LANE_WORDS; i++) begin
        eligible_next[j][i] = !old_next || (last_layer(j + 3 * i) < int'(layers_issued));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      old_q <= 1'b0;
    end else begin
      old_q <= old_next;
    end
    eligible_q <= eligible_next;
    if (vector_start) begin
      vector_subband_q <= lookup_subband;
    end
  end

  // ===========================================================================
  // Position of the words of each lane
  // ===========================================================================

  // Word w = lane + 3i lies in macro lane + 3((c + i) mod 4), row (c + i) / 4,
  // with c = (9s mod 12) / 3. Slot and address of each i are registered at the
  // start of a copy, so that the schedule starts from registers.
  assign start_class = 2'(-cmt_subband);

  // Macros of each lane that this cycle reads
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int c = 0; c < 4; c++) begin
        lane_read[j][c] = read_mask[j + 3 * c];
      end
    end
  end

  // ===========================================================================
  // Schedule, one word a lane a cycle
  // ===========================================================================

  // Each lane writes its eligible word of the lowest layer whose macro this
  // cycle does not read. Word w of layers lo to hi is eligible from
  // t0 + 2 + hi LAYER_CYCLES, t0 being the start of the old vector, and is due
  // by t1 + lo LAYER_CYCLES for a new vector at t1 >= t0 + VECTOR_CYCLES. A
  // lane's words follow the layers, so lowest first is earliest deadline
  // first. At 8 lanes no two cycles in a row read, a lane holds at most u + 1
  // words of layers 0 to u, and no word spans more than two layers, so every
  // word finds a cycle without reads by its deadline. At 16 lanes a read blocks
  // only the lane's macro of the layer being read, and an enumeration of the
  // placements of old and new vectors shows every word written in time. The
  // last word is written at most 16 cycles after the commit at 8 lanes and 11
  // at 16 lanes.
  //
  // At 16 lanes a vector of s that starts one or two cycles after the commit,
  // exactly a vector time behind a vector of a subband t with s - t of 2 or 3
  // modulo 4, can read an old word 0, 1 or 2: the last layers of the vector
  // of t read their macros in the cycles left for them. The top holds such a
  // commit until that vector of s has started.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < LANE_WORDS; i++) begin
        free[j][i] = pending_q[j][i] && eligible_q[j][i] && ((word_slot_q[i] & lane_read[j]) == '0);
      end

      chosen[j] = free[j] & (~free[j] + LANE_WORDS'(1));

      write_valid[j]   = |free[j];
      write_slot[j]    = '0;
      write_address[j] = '0;
      for (int i = 0; i < LANE_WORDS; i++) begin
        if (chosen[j][i]) begin
          write_slot[j]    |= {word_slot_q[i][3] || word_slot_q[i][2], word_slot_q[i][3] || word_slot_q[i][1]};
          write_address[j] |= word_address_q[i];
        end
      end
    end
  end

  // A lane is done once it has no word left or writes its last one now.
  always_comb begin
    copy_done = copy_active_q;
    for (int j = 0; j < 3; j++) begin
      if ((pending_q[j] & (pending_q[j] - LANE_WORDS'(1))) != '0 || (pending_q[j] != '0 && free[j] == '0)) begin
        copy_done = 1'b0;
      end
    end
  end

  assign pending_left = pending_q & ~chosen;

  // ===========================================================================
  // Copy state and valid bits
  // ===========================================================================

  // The valid bit is set with the start of the copy, so that a vector that
  // starts with the commit sees the old bit and every later one the new bit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      subband_valid_q <= '0;
      copy_active_q   <= 1'b0;
      pending_q       <= '0;
      release_q       <= '0;
    end else begin
      release_q <= '0;
      pending_q <= pending_left;
      if (copy_done) begin
        release_q[copy_buffer_q] <= 1'b1;
        copy_active_q            <= 1'b0;
      end
      if (copy_start) begin
        subband_valid_q[cmt_subband] <= 1'b1;
        copy_active_q                <= 1'b1;
        pending_q                    <= '1;
      end
    end

    if (copy_start) begin
      copy_buffer_q <= start_buffer;
      for (int i = 0; i < LANE_WORDS; i++) begin
        logic [3:0] position;
        position          = {2'b00, start_class} + 4'(i);
        word_slot_q[i]    <= 4'b0001 << position[1:0];
        word_address_q[i] <= 8'(start_base) + 8'(position[3:2]);
      end
    end
  end

  assign buffer_release = release_q;

  // ===========================================================================
  // Write data, from the buffer through registered selects
  // ===========================================================================

  // One select a buffer word, so that no single register drives the whole
  // multiplexer of the write data.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      for (int b = 0; b < COMMIT_BUFFERS; b++) begin
        if (!reset_n) begin
          data_select_q[j][b] <= '0;
        end else begin
          data_select_q[j][b] <= (copy_buffer_q == b[0]) ? chosen[j] : '0;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      write_data[j] = '0;
      for (int i = 0; i < LANE_WORDS; i++) begin
        for (int b = 0; b < COMMIT_BUFFERS; b++) begin
          write_data[j] |= {WORD_BITS{data_select_q[j][b][i]}}
                         & buffer_image[b][WORD_BITS * (j + 3 * i) +: WORD_BITS];
        end
      end
    end
  end

  // ===========================================================================
  // Contract checks
  // ===========================================================================

  // Set by the first reset and read by the checks alone, which a simulation
  // that starts its registers at random would otherwise trip before any
  // reset. The checks take the flag's sampled value, so that they also skip
  // the edge at which the reset acts, whose sampled state is still random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A commit comes only for a reported subband, and not while an earlier copy
  // still has words to write.
  assert property (@(posedge clk) disable iff (!reset_n || !$sampled(reset_seen)) cmt_valid |-> (|buffer_match));
  assert property (@(posedge clk) disable iff (!reset_n || !$sampled(reset_seen)) cmt_valid |-> (!copy_active_q || copy_done));

  // A read takes three macros in a row, one of each lane.
  for (genvar j = 0; j < 3; j++) begin : g_read_check
    assert property (@(posedge clk) disable iff (!reset_n || !$sampled(reset_seen)) (lane_read[j] & (lane_read[j] - 4'd1)) == '0);
  end

endmodule
