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
  input  logic [SUBBAND_BITS-1:0]                       lookup_subband,
  output logic                                          lookup_valid,

  // Commit buffers
  input  logic [COMMIT_BUFFERS-1:0]                     buffer_full,
  input  logic [COMMIT_BUFFERS-1:0][SUBBAND_BITS-1:0]   buffer_subband,
  input  logic                                          buffer_oldest,
  input  logic [COMMIT_BUFFERS-1:0][FILTER_IMAGE_BITS-1:0] buffer_image,
  output logic [COMMIT_BUFFERS-1:0]                     buffer_release,

  // Array reads in this cycle and the next
  input  logic [FILTER_MACROS-1:0]                      read_mask,
  input  logic [FILTER_MACROS-1:0]                      read_mask_next,

  // Writes to the filter store, data one cycle after the request
  output logic [2:0]                                    write_valid,
  output logic [2:0][1:0]                               write_slot,
  output logic [2:0][7:0]                               write_address,
  output logic [2:0][127:0]                             write_data
);

  localparam int WORD_BITS   = 128;
  localparam int LANE_WORDS  = FILTER_WORDS / 3;

  logic [SUBBANDS-1:0]                          subband_valid_q;
  logic [255:0]                                 valid_table;

  logic [COMMIT_BUFFERS-1:0]                    buffer_busy;
  logic [COMMIT_BUFFERS-1:0]                    buffer_match;
  logic                                         copy_start;
  logic                                         start_buffer;
  logic [SUBBAND_BITS+2:0]                      start_base;

  logic                                         copy_active_q;
  logic                                         copy_buffer_q;
  logic [SUBBAND_BITS-1:0]                      copy_subband_q;
  logic [LANE_WORDS-1:0][3:0]                   word_slot_q;
  logic [LANE_WORDS-1:0][7:0]                   word_address_q;
  logic [2:0][LANE_WORDS-1:0]                   pending_q;
  logic [COMMIT_BUFFERS-1:0]                    release_q;

  logic [1:0]                                   start_class;
  logic [2:0][3:0]                              lane_read;
  logic [2:0][3:0]                              next_read;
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
  // Position of the words of each lane
  // ===========================================================================

  // Word w = lane + 3i lies in macro lane + 3((c + i) mod 4), row (c + i) / 4,
  // with c = (9s mod 12) / 3. Slot and address of each i are registered at the
  // start of a copy, so that the schedule starts from registers.
  assign start_class = 2'(-cmt_subband);

  // Macros of each lane that this cycle and the next read
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int c = 0; c < 4; c++) begin
        lane_read[j][c] = read_mask[j + 3 * c];
        next_read[j][c] = read_mask_next[j + 3 * c];
      end
    end
  end

  // ===========================================================================
  // Schedule, one word a lane a cycle
  // ===========================================================================

  // Each read blocks one macro of every lane. A lane first writes the macros
  // that still hold two words, and among those the one that the next cycle
  // reads, so that no macro is left with words that a read keeps blocking.
  // The next read is known late and blocks at most one macro of a lane, so
  // the choice is made for each slot that it may block and for none, and the
  // read then selects one of the five.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [LANE_WORDS-1:0]      double;
      logic [4:0][LANE_WORDS-1:0] choice;

      for (int i = 0; i < LANE_WORDS; i++) begin
        free[j][i] = pending_q[j][i] && ((word_slot_q[i] & lane_read[j]) == '0);
        double[i]  = ((i % 4) < 3) && pending_q[j][i % 4] && pending_q[j][(i % 4) + 4];
      end

      for (int c = 0; c < 5; c++) begin
        logic [LANE_WORDS-1:0]      blocked_next;
        logic [3:0][LANE_WORDS-1:0] rank;
        logic [LANE_WORDS-1:0]      pick;

        for (int i = 0; i < LANE_WORDS; i++) begin
          blocked_next[i] = (c < 4) && word_slot_q[i][c % 4];
        end

        rank[0] = free[j] &  double &  blocked_next;
        rank[1] = free[j] &  double & ~blocked_next;
        rank[2] = free[j] & ~double &  blocked_next;
        rank[3] = free[j] & ~double & ~blocked_next;

        pick = '0;
        for (int r = 3; r >= 0; r--) begin
          if (|rank[r]) begin
            pick = rank[r];
          end
        end

        choice[c] = pick & (~pick + LANE_WORDS'(1));
      end

      chosen[j] = (next_read[j] == '0) ? choice[4] : '0;
      for (int c = 0; c < 4; c++) begin
        chosen[j] |= next_read[j][c] ? choice[c] : '0;
      end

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

  // A lane is done once it has no word left or writes its last one now, which
  // is known without the choice.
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
        subband_valid_q[copy_subband_q] <= 1'b1;
        release_q[copy_buffer_q]        <= 1'b1;
        copy_active_q                   <= 1'b0;
      end
      if (copy_start) begin
        copy_active_q <= 1'b1;
        pending_q     <= '1;
      end
    end

    if (copy_start) begin
      copy_buffer_q  <= start_buffer;
      copy_subband_q <= cmt_subband;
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

endmodule
