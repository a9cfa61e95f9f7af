// -----------------------------------------------------------------------------
// meq_distributor.sv  Sample framing, vector count and partition starts
// -----------------------------------------------------------------------------

module meq_distributor
  import meq_pkg::*;
#(
  // Cycles from the start decision to the fusion read of layer 0
  parameter int READ_DELAY = 9
)(
  input  logic                                   clk,
  input  logic                                   reset_n,

  // Pins
  input  logic                                   smp_valid,
  input  logic                                   smp_sos,
  input  logic [SAMPLE_WORD_BITS-1:0]            smp_data,

  // Core configuration
  input  logic                                   config_valid,
  input  logic [RB_BITS-1:0]                     config_rb0,
  input  logic [RB_BITS-1:0]                     config_rb1,

  // Partitions
  output logic [CLUSTERS-1:0]                    cluster_valid,
  output logic [CLUSTERS-1:0]                    cluster_word,
  output logic [CLUSTERS*SAMPLE_WORD_BITS-1:0]   cluster_data,
  output logic [CLUSTERS-1:0]                    cluster_start,
  output logic [CLUSTERS*SUBBAND_BITS-1:0]       cluster_subband,

  // Commit placement, in the decision cycle
  output logic                                   start,
  output logic [SUBBAND_BITS-1:0]                start_subband,
  output logic [SUBBAND_BITS-1:0]                next_subband,
  output logic                                   stream_idle,

  // Fusion read of the started vectors
  output logic                                   read_start,
  output logic [SUBBAND_BITS-1:0]                read_subband,
  output logic                                   read_sos,

  // Counters
  output logic [15:0]                            overrun_count,
  output logic [15:0]                            framing_count
);

  // A vector counts as in flight from its start until its last layer has
  // left the output register.
  localparam int QUIET_CYCLES = 2 + LOCAL_LATENCY + LAYERS * LAYER_CYCLES + 6;

  localparam int VECTOR_COUNT_MAX = (1 << SUBCARRIER_BITS) - 1;

  // ===========================================================================
  // Pin registers
  // ===========================================================================

  logic                        pin_valid;
  logic                        pin_sos;
  logic [SAMPLE_WORD_BITS-1:0] pin_data;

  always_ff @(posedge clk) begin
    pin_valid <= smp_valid;
    pin_sos   <= smp_sos;
    pin_data  <= smp_data;
  end

  // ===========================================================================
  // Framing state
  // ===========================================================================

  logic                       aligned;
  logic [2:0]                 word_index;
  logic [SUBCARRIER_BITS-1:0] vector_count;
  logic [SUBCARRIER_BITS-1:0] carrier0_vectors;
  logic [SUBCARRIER_BITS-1:0] total_vectors;
  logic [SUBBAND_BITS-1:0]    subband;
  logic [5:0]                 subband_position;
  logic [4:0]                 since_complete;
  logic [5:0]                 quiet;

  // ===========================================================================
  // Decision on the registered word
  // ===========================================================================

  logic                       word_take;
  logic                       symbol_start;
  logic [2:0]                 position;
  logic                       in_range;
  logic                       complete;
  logic                       early;
  logic                       framing_cut;
  logic                       overrun;
  logic                       excess;
  logic [SUBCARRIER_BITS-1:0] vector_following;
  logic                       following_last;
  logic                       following_carrier1;
  logic [SUBBAND_BITS-1:0]    subband_following;
  logic [5:0]                 position_following;

  assign word_take    = pin_valid && config_valid && (aligned || pin_sos);
  assign symbol_start = word_take && pin_sos;
  assign position     = symbol_start ? 3'd0 : word_index;
  assign in_range     = symbol_start || (vector_count < total_vectors);
  assign complete     = word_take && (position == 3'd7);
  assign early        = since_complete < 5'(VECTOR_CYCLES);
  assign framing_cut  = symbol_start && (word_index != 3'd0);

  assign start        = complete && in_range && !early;
  assign overrun      = complete && in_range && early;
  assign excess       = complete && !in_range;

  // Subband of the following vector in the configured order
  assign vector_following   = vector_count + SUBCARRIER_BITS'(1);
  assign following_last     = vector_following >= total_vectors;
  assign following_carrier1 = vector_following == carrier0_vectors;

  always_comb begin
    subband_following  = subband;
    position_following = subband_position + 6'd1;
    if (following_carrier1) begin
      subband_following  = SUBBAND_BITS'(CARRIER_SUBBANDS);
      position_following = 6'd0;
    end else if (subband_position == 6'(SUBBAND_SUBCARRIERS - 1)) begin
      subband_following  = subband + SUBBAND_BITS'(1);
      position_following = 6'd0;
    end
  end

  // The counters settle at least seven cycles before the next decision, so
  // the following subband is taken from a register.
  always_ff @(posedge clk) begin
    next_subband <= following_last ? '0 : subband_following;
  end

  assign start_subband = subband;
  assign stream_idle   = !word_take && (word_index == 3'd0) && (quiet == '0);

  // ===========================================================================
  // Counting
  // ===========================================================================

  logic [SUBCARRIER_BITS-1:0] carrier0_next;
  logic [SUBCARRIER_BITS-1:0] carrier1_next;

  assign carrier0_next = SUBCARRIER_BITS'(config_rb0) * SUBCARRIER_BITS'(RB_SUBCARRIERS);
  assign carrier1_next = SUBCARRIER_BITS'(config_rb1) * SUBCARRIER_BITS'(RB_SUBCARRIERS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned          <= 1'b0;
      word_index       <= '0;
      vector_count     <= '0;
      carrier0_vectors <= '0;
      total_vectors    <= '0;
      subband          <= '0;
      subband_position <= '0;
      since_complete   <= 5'(VECTOR_CYCLES);
    end else begin
      if (since_complete < 5'(VECTOR_CYCLES)) begin
        since_complete <= since_complete + 5'd1;
      end

      if (word_take) begin
        word_index <= position + 3'd1;
      end

      // The new carrier configuration is taken with the symbol
      if (symbol_start) begin
        aligned          <= 1'b1;
        vector_count     <= '0;
        subband          <= '0;
        subband_position <= '0;
        carrier0_vectors <= carrier0_next;
        total_vectors    <= carrier0_next + carrier1_next;
      end

      if (complete) begin
        since_complete   <= 5'd1;
        subband          <= subband_following;
        subband_position <= position_following;
        if (vector_count != SUBCARRIER_BITS'(VECTOR_COUNT_MAX)) begin
          vector_count <= vector_following;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet <= '0;
    end else if (start) begin
      quiet <= 6'(QUIET_CYCLES);
    end else if (quiet != '0) begin
      quiet <= quiet - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overrun_count <= '0;
      framing_count <= '0;
    end else begin
      if (overrun && (overrun_count != '1)) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if ((framing_cut || excess) && (framing_count != '1)) begin
        framing_count <= framing_count + 16'd1;
      end
    end
  end

  // ===========================================================================
  // Strip stage 1, shared
  // ===========================================================================

  logic                        strip_valid;
  logic [2:0]                  strip_word;
  logic [SAMPLE_WORD_BITS-1:0] strip_data;
  logic                        strip_start;
  logic [SUBBAND_BITS-1:0]     strip_subband;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strip_valid <= 1'b0;
      strip_start <= 1'b0;
    end else begin
      strip_valid <= word_take && in_range;
      strip_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    strip_word    <= position;
    strip_subband <= subband;
    if (word_take) begin
      strip_data <= pin_data;
    end
  end

  // ===========================================================================
  // Strip stage 2, one register set beside each partition
  // ===========================================================================

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic own_word;

    assign own_word = strip_valid && (strip_word[2:1] == 2'(c));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        cluster_valid[c] <= 1'b0;
        cluster_start[c] <= 1'b0;
      end else begin
        cluster_valid[c] <= own_word;
        cluster_start[c] <= strip_start;
      end
    end

    always_ff @(posedge clk) begin
      cluster_word[c]                                   <= strip_word[0];
      cluster_subband[c*SUBBAND_BITS +: SUBBAND_BITS]   <= strip_subband;
      if (own_word) begin
        cluster_data[c*SAMPLE_WORD_BITS +: SAMPLE_WORD_BITS] <= strip_data;
      end
    end
  end

  // ===========================================================================
  // Started vectors towards the fusion read
  // ===========================================================================

  logic [READ_DELAY-1:0]   delay_start;
  logic [SUBBAND_BITS-1:0] delay_subband [READ_DELAY];
  logic [READ_DELAY-1:0]   delay_sos;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_start <= '0;
    end else begin
      delay_start <= {delay_start[READ_DELAY-2:0], start};
    end
  end

  always_ff @(posedge clk) begin
    delay_sos        <= {delay_sos[READ_DELAY-2:0], vector_count == '0};
    delay_subband[0] <= subband;
    for (int d = 1; d < READ_DELAY; d++) begin
      delay_subband[d] <= delay_subband[d-1];
    end
  end

  assign read_start   = delay_start[READ_DELAY-1];
  assign read_subband = delay_subband[READ_DELAY-1];
  assign read_sos     = delay_sos[READ_DELAY-1];

endmodule
