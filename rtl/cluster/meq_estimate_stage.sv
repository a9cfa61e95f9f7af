// -----------------------------------------------------------------------------
// meq_estimate_stage.sv  Staging slots for channel estimates
// -----------------------------------------------------------------------------

module meq_estimate_stage import meq_pkg::*; (
  input  logic                                        clk,
  input  logic                                        reset_n,

  // Estimate beats from the pins
  input  logic                                        est_valid,
  input  logic                                        est_first,
  input  logic [SUBBAND_BITS-1:0]                     est_subband,
  input  logic [RHO_BITS-1:0]                         est_rho,
  input  logic [BEAT_BITS-1:0]                        est_data,
  input  logic                                        est_complete,
  input  logic                                        est_discard,
  output logic                                        est_ready,

  // Completed slots, oldest first
  output logic                                        queue_valid,
  output logic [2:0]                                  queue_slot,
  input  logic                                        queue_take,

  // A slot is free again once its filters are written
  input  logic                                        slot_release,
  input  logic [2:0]                                  release_slot,

  // Subband and regularization of each slot
  output logic [STAGING_SLOTS-1:0][SUBBAND_BITS-1:0]  slot_subband,
  output logic [STAGING_SLOTS-1:0][RHO_BITS-1:0]      slot_rho,

  // Reads: estimate writes first, then the Gram section, then the solver
  input  logic                                        gram_request,
  input  logic [2:0]                                  gram_slot,
  input  logic [3:0]                                  gram_word,
  output logic                                        gram_grant,
  output logic                                        gram_valid,
  input  logic                                        filter_request,
  input  logic [2:0]                                  filter_slot,
  input  logic [3:0]                                  filter_word,
  output logic                                        filter_grant,
  output logic                                        filter_valid,
  output logic [255:0]                                read_data
);

  // ===========================================================================
  // Beat packing: beat b of a slot lies at bits 96b to 96b + 95, so beats
  // are gathered as 32-bit chunks and a word is written once 8 are present.
  // ===========================================================================

  logic [9:0][31:0]  chunk;
  logic [3:0]        chunk_count;
  logic [3:0]        write_word;
  logic              write_now;
  logic              open;
  logic [2:0]        fill_slot;
  logic [5:0]        beat_count;

  logic              beat_first;
  logic              beat_take;

  assign write_now  = (chunk_count >= 4'd8);
  assign beat_first = est_valid && est_first;
  assign beat_take  = est_valid && !est_first && open && (beat_count != 6'd32);

  logic [9:0][31:0]  chunk_next;
  logic [3:0]        count_base;
  logic [3:0]        count_next;

  always_comb begin
    count_base = write_now ? chunk_count - 4'd8 : chunk_count;
    for (int k = 0; k < 10; k++) begin
      chunk_next[k] = chunk[k];
      if (write_now && k < 2) begin
        chunk_next[k] = chunk[k + 8];
      end
    end
    if (beat_first) begin
      count_base = '0;
    end
    count_next = count_base;
    if (beat_first || beat_take) begin
      count_next = count_base + 4'd3;
      for (int k = 0; k < 10; k++) begin
        for (int c = 0; c < 3; c++) begin
          if (32'(count_base) + c == k) begin
            chunk_next[k] = est_data[32 * c +: 32];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    chunk <= chunk_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chunk_count <= '0;
      write_word  <= '0;
    end else begin
      chunk_count <= count_next;
      if (beat_first) begin
        write_word <= '0;
      end else if (write_now) begin
        write_word <= write_word + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Slots
  // ===========================================================================

  logic [STAGING_SLOTS-1:0] busy;
  logic [STAGING_SLOTS-1:0] busy_after;
  logic [STAGING_SLOTS-1:0] busy_next;
  logic                     open_after;
  logic                     complete_now;
  logic                     drop_now;
  logic                     pick_found;
  logic [2:0]               pick;

  // A subband that ends short of 32 beats is dropped, and so is one that a
  // new first beat cuts off.
  assign complete_now = open && est_complete && (beat_count == 6'd32);
  assign drop_now     = open && (est_discard || (est_complete && beat_count != 6'd32));
  assign open_after   = open && !est_complete && !est_discard;

  always_comb begin
    busy_after = busy;
    if (slot_release) begin
      busy_after[release_slot] = 1'b0;
    end
    if (drop_now || (beat_first && open_after)) begin
      busy_after[fill_slot] = 1'b0;
    end
    pick_found = 1'b0;
    pick       = '0;
    for (int s = STAGING_SLOTS - 1; s >= 0; s--) begin
      if (!busy_after[s]) begin
        pick_found = 1'b1;
        pick       = 3'(s);
      end
    end
    busy_next = busy_after;
    if (beat_first && pick_found) begin
      busy_next[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy       <= '0;
      open       <= 1'b0;
      fill_slot  <= '0;
      beat_count <= '0;
      est_ready  <= 1'b0;
    end else begin
      busy      <= busy_next;
      est_ready <= (busy_next != '1);
      if (beat_first) begin
        open       <= pick_found;
        fill_slot  <= pick;
        beat_count <= 6'd1;
      end else begin
        open <= open_after;
        if (beat_take) begin
          beat_count <= beat_count + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_first && pick_found) begin
      slot_subband[pick] <= est_subband;
      slot_rho[pick]     <= est_rho;
    end
  end

  // ===========================================================================
  // Queue of completed slots
  // ===========================================================================

  logic [STAGING_SLOTS-1:0][2:0] queue;
  logic [2:0]                    queue_count;

  assign queue_valid = (queue_count != 3'd0);
  assign queue_slot  = queue[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(complete_now) - 3'(queue_take);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < STAGING_SLOTS; q++) begin
      if (queue_take && q < STAGING_SLOTS - 1) begin
        queue[q] <= queue[q + 1];
      end
      if (complete_now && 32'(queue_count) - 32'(queue_take) == q) begin
        queue[q] <= fill_slot;
      end
    end
  end

  // ===========================================================================
  // Staging macro
  // ===========================================================================

  logic [5:0]   macro_address;
  logic [255:0] macro_read_data;
  logic         macro_enable;

  assign gram_grant   = gram_request && !write_now;
  assign filter_grant = filter_request && !write_now && !gram_request;
  assign macro_enable = write_now || gram_grant || filter_grant;

  always_comb begin
    if (write_now) begin
      macro_address = 6'(SLOT_WORDS * 32'(fill_slot) + 32'(write_word));
    end else if (gram_request) begin
      macro_address = 6'(SLOT_WORDS * 32'(gram_slot) + 32'(gram_word));
    end else begin
      macro_address = 6'(SLOT_WORDS * 32'(filter_slot) + 32'(filter_word));
    end
  end

  meq_sram_64x256 u_staging (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_now),
    .address    (macro_address),
    .write_data (chunk[7:0]),
    .read_data  (macro_read_data)
  );

  // Read data is registered beside the macro.
  logic gram_read;
  logic filter_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gram_read    <= 1'b0;
      filter_read  <= 1'b0;
      gram_valid   <= 1'b0;
      filter_valid <= 1'b0;
    end else begin
      gram_read    <= gram_grant;
      filter_read  <= filter_grant;
      gram_valid   <= gram_read;
      filter_valid <= filter_read;
    end
  end

  always_ff @(posedge clk) begin
    if (gram_read || filter_read) begin
      read_data <= macro_read_data;
    end
  end

endmodule
