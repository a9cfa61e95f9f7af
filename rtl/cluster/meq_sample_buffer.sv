// -----------------------------------------------------------------------------
// meq_sample_buffer.sv  Two-vector buffer of the partition's samples
// -----------------------------------------------------------------------------

module meq_sample_buffer
  import meq_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic                                      test_mode,

  // Words from the input registers
  input  logic                                      smp_valid,
  input  logic                                      smp_word,
  input  logic [SAMPLE_WORD_BITS-1:0]               smp_data,
  input  logic                                      smp_start,
  output logic                                      start_entry,

  // Vector read by the MAC array
  input  logic                                      read_entry,
  output logic [CLUSTER_WORDS*SAMPLE_WORD_BITS-1:0] read_vector
);

  localparam int ENTRIES = 2;

  logic                                             fill_entry_q;
  logic [ENTRIES-1:0][CLUSTER_WORDS-1:0]            slot_write;
  logic [ENTRIES-1:0][CLUSTER_WORDS-1:0][SAMPLE_WORD_BITS-1:0] slot_q;
  logic                                             word_entry;

  // ===========================================================================
  // Entry of an arriving word
  // ===========================================================================

  // A start closes the vector whose word 0 came earlier, so word 0 in the
  // start cycle already belongs to the next vector and goes to the other entry.
  assign word_entry = (smp_start && !smp_word) ? !fill_entry_q : fill_entry_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_entry_q <= 1'b0;
    end else if (smp_start) begin
      fill_entry_q <= !fill_entry_q;
    end
  end

  assign start_entry = fill_entry_q;

  // ===========================================================================
  // Storage, one gated slot a word
  // ===========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar w = 0; w < CLUSTER_WORDS; w++) begin : g_word
      assign slot_write[e][w] = smp_valid && (word_entry == e[0]) && (smp_word == w[0]);

      logic                        slot_clk;
      logic [SAMPLE_WORD_BITS-1:0] word_q;

      meq_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_write[e][w] || !reset_n),
        .test_mode (test_mode),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word_q <= smp_data;
      end

      assign slot_q[e][w] = word_q;
    end
  end

  assign read_vector = slot_q[read_entry];

endmodule
