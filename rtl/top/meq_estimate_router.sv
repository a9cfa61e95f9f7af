// -----------------------------------------------------------------------------
// meq_estimate_router.sv  Estimate link skid buffer and beat routing
// -----------------------------------------------------------------------------

module meq_estimate_router
  import meq_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,

  // Pins
  input  logic                                est_valid,
  input  logic                                est_first,
  input  logic [SUBBAND_BITS-1:0]             est_subband,
  input  logic [BEAT_BITS-1:0]                est_data,
  output logic                                est_ready,

  // Core configuration
  input  logic                                config_valid,
  input  logic [RHO_BITS-1:0]                 config_rho,

  // Partitions
  input  logic [CLUSTERS-1:0]                 cluster_ready,
  output logic [CLUSTERS-1:0]                 cluster_valid,
  output logic [CLUSTERS-1:0]                 cluster_first,
  output logic [CLUSTERS*SUBBAND_BITS-1:0]    cluster_subband,
  output logic [CLUSTERS*RHO_BITS-1:0]        cluster_rho,
  output logic [CLUSTERS*BEAT_BITS-1:0]       cluster_data,
  output logic [CLUSTERS-1:0]                 cluster_complete,
  output logic [CLUSTERS-1:0]                 cluster_discard,

  output logic [15:0]                         link_count
);

  localparam int DEPTH = 3;

  typedef struct packed {
    logic                    first;
    logic [SUBBAND_BITS-1:0] subband;
    logic [RHO_BITS-1:0]     rho;
    logic [BEAT_BITS-1:0]    data;
  } beat_t;

  // ===========================================================================
  // Pin registers
  // ===========================================================================

  // The core's rho is sampled on the same edge as the beat, so a first beat
  // carries the value of the cycle in which it was taken.
  logic  pin_valid;
  logic  ready_seen;
  beat_t pin_beat;

  always_ff @(posedge clk) begin
    pin_valid        <= est_valid;
    pin_beat.first   <= est_first;
    pin_beat.subband <= est_subband;
    pin_beat.data    <= est_data;
    pin_beat.rho     <= config_rho;
    ready_seen       <= est_ready;
  end

  logic push;

  assign push = pin_valid && ready_seen;

  // ===========================================================================
  // Skid buffer
  // ===========================================================================

  beat_t      buffer [DEPTH];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       pop;
  beat_t      head;

  always_comb begin
    case (read_index)
      2'd0:    head = buffer[0];
      2'd1:    head = buffer[1];
      default: head = buffer[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_index] <= pin_beat;
    end
  end

  assign count_next = count + 2'(push) - 2'(pop);

  // est_ready is registered, so room is kept for the beat in the pin
  // register and for one more taken in the next cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      est_ready   <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'(DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'(DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
      end
      count     <= count_next;
      est_ready <= config_valid && ((3'(count_next) + 3'(est_ready)) <= 3'(DEPTH - 1));
    end
  end

  // ===========================================================================
  // Subband tracking and routing
  // ===========================================================================

  logic                    open;
  logic                    dropping;
  logic                    closing;
  logic [6:0]              beat;
  logic [SUBBAND_BITS-1:0] subband;
  logic [RHO_BITS-1:0]     rho;

  logic [CLUSTERS-1:0]     room;
  logic                    head_valid;
  logic                    head_invalid;
  logic [1:0]              owner;
  logic                    owner_first;
  logic                    cut;
  logic                    forward;
  logic                    forward_first;
  logic                    link_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room <= '0;
    end else begin
      room <= cluster_ready;
    end
  end

  assign head_valid   = count != '0;
  assign head_invalid = head.subband >= SUBBAND_BITS'(SUBBANDS);
  assign owner        = beat[6:5];
  assign owner_first  = beat[4:0] == '0;

  always_comb begin
    pop           = 1'b0;
    cut           = 1'b0;
    forward       = 1'b0;
    forward_first = 1'b0;
    link_error    = 1'b0;
    if (head_valid && !closing) begin
      if (head.first && open) begin
        cut        = 1'b1;
        link_error = !dropping;
      end else if (head.first) begin
        if (head_invalid) begin
          pop        = 1'b1;
          link_error = 1'b1;
        end else if (room[0]) begin
          pop           = 1'b1;
          forward       = 1'b1;
          forward_first = 1'b1;
        end
      end else if (!open || dropping) begin
        pop = 1'b1;
      end else if (!owner_first || room[owner]) begin
        pop           = 1'b1;
        forward       = 1'b1;
        forward_first = owner_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open     <= 1'b0;
      dropping <= 1'b0;
      closing  <= 1'b0;
      beat     <= '0;
    end else begin
      closing <= 1'b0;
      if (cut) begin
        open <= 1'b0;
        beat <= '0;
      end else if (pop && head.first) begin
        open     <= 1'b1;
        dropping <= head_invalid;
        beat     <= 7'd1;
      end else if (pop && open) begin
        beat <= beat + 7'd1;
        if (beat == 7'(SUBBAND_BEATS - 1)) begin
          open    <= 1'b0;
          closing <= !dropping;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head.first) begin
      subband <= head.subband;
      rho     <= head.rho;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_count <= '0;
    end else if (link_error && (link_count != '1)) begin
      link_count <= link_count + 16'd1;
    end
  end

  // ===========================================================================
  // Strip stage 1, shared
  // ===========================================================================

  logic                    strip_valid;
  logic                    strip_first;
  logic [1:0]              strip_owner;
  logic [SUBBAND_BITS-1:0] strip_subband;
  logic [RHO_BITS-1:0]     strip_rho;
  logic [BEAT_BITS-1:0]    strip_data;
  logic                    strip_complete;
  logic                    strip_discard;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strip_valid    <= 1'b0;
      strip_complete <= 1'b0;
      strip_discard  <= 1'b0;
    end else begin
      strip_valid    <= forward;
      strip_complete <= closing;
      strip_discard  <= cut && !dropping;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      strip_first   <= forward_first;
      strip_owner   <= head.first ? 2'd0 : owner;
      strip_subband <= head.first ? head.subband : subband;
      strip_rho     <= head.first ? head.rho : rho;
      strip_data    <= head.data;
    end
  end

  // ===========================================================================
  // Strip stage 2, one register set beside each partition
  // ===========================================================================

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic own_beat;

    assign own_beat = strip_valid && (strip_owner == 2'(c));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        cluster_valid[c]    <= 1'b0;
        cluster_first[c]    <= 1'b0;
        cluster_complete[c] <= 1'b0;
        cluster_discard[c]  <= 1'b0;
      end else begin
        cluster_valid[c]    <= own_beat;
        cluster_first[c]    <= own_beat && strip_first;
        cluster_complete[c] <= strip_complete;
        cluster_discard[c]  <= strip_discard;
      end
    end

    always_ff @(posedge clk) begin
      if (own_beat) begin
        cluster_data[c*BEAT_BITS +: BEAT_BITS]          <= strip_data;
        cluster_subband[c*SUBBAND_BITS +: SUBBAND_BITS] <= strip_subband;
        cluster_rho[c*RHO_BITS +: RHO_BITS]             <= strip_rho;
      end
    end
  end

endmodule
