// -----------------------------------------------------------------------------
// meq_mac_array.sv  Complex multiply lanes and adder tree
// -----------------------------------------------------------------------------

module meq_mac_array
  import meq_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              reset_n,
  input  logic                                              test_mode,

  // Vector load, the cycle before the select stage of its first layer
  input  logic                                              vector_load,
  input  logic [CLUSTER_WORDS*SAMPLE_WORD_BITS-1:0]         sample_vector,

  // Select stage
  input  logic                                              select_active,
  input  logic [LANES*2*COEFFICIENT_BITS-1:0]               coefficients,

  // Later stages
  input  logic                                              product_active,
  input  logic                                              tree_active,
  input  logic                                              group_half,

  // Exact partial sums of a layer, I and Q
  output logic [1:0][25:0]                                  partial_real,
  output logic [1:0][25:0]                                  partial_imag
);

  localparam int COEFFICIENT_ENTRY = 2 * COEFFICIENT_BITS;
  localparam int PIECES            = 3;
  localparam int PIECE_SPAN        = SAMPLE_BITS / PIECES;
  localparam int PIECE_BITS        = PIECE_SPAN + COEFFICIENT_BITS;
  localparam int LANE_BITS         = SAMPLE_BITS + COEFFICIENT_BITS + 1;
  localparam int GROUP_LANES       = 4;
  localparam int GROUPS            = LANES / GROUP_LANES;
  localparam int GROUP_BITS        = (LAYER_CYCLES == 1) ? 25 : 26;
  localparam int PART_BITS         = 26;

  logic                                             sample_clk;
  logic [CLUSTER_ANTENNAS-1:0][ENTRY_BITS-1:0]      sample_q;
  logic [CLUSTER_ANTENNAS-1:0][ENTRY_BITS-1:0]      sample_next;

  logic [LANES-1:0][LANE_BITS-1:0]                  lane_real_q;
  logic [LANES-1:0][LANE_BITS-1:0]                  lane_imag_q;

  logic                                             tree_clk;
  logic signed [GROUPS-1:0][GROUP_BITS-1:0]         group_real;
  logic signed [GROUPS-1:0][GROUP_BITS-1:0]         group_imag;
  logic        [GROUPS-1:0][GROUP_BITS-1:0]         group_real_q;
  logic        [GROUPS-1:0][GROUP_BITS-1:0]         group_imag_q;

  // ===========================================================================
  // Sample operands
  // ===========================================================================

  // The vector is taken a cycle ahead of its first layer and held, because
  // the sample buffer may refill its entry before the last layer. At 8 lanes
  // the halves swap after every select, so that the lanes always read
  // antennas 0 to 7. A load takes precedence over the swap of the vector
  // before it, whose last half is then in the select stage.
  always_comb begin
    if (vector_load) begin
      sample_next = sample_vector;
    end else begin
      sample_next = (CLUSTER_ANTENNAS * ENTRY_BITS)'({sample_q, sample_q} >> (LANES * ENTRY_BITS));
    end
  end

  meq_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (vector_load || (LANES < CLUSTER_ANTENNAS && select_active) || !reset_n),
    .test_mode (test_mode),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_q <= sample_next;
  end

  // ===========================================================================
  // Lanes: split products, then the lane's complex product
  // ===========================================================================

  // The multiply starts in the select stage, straight from the sample and
  // coefficient registers. Each sample is cut into three parts, the upper one
  // with the sign, so that a product leaves the stage as three short ones
  // that the product stage adds back together.
  function automatic logic [PIECES-1:0][PIECE_BITS-1:0] split_product(
    input logic [SAMPLE_BITS-1:0]      sample,
    input logic [COEFFICIENT_BITS-1:0] weight
  );
    logic [PIECES-1:0][PIECE_BITS-1:0] piece;
    logic signed [PIECE_SPAN:0]        part;
    for (int p = 0; p < PIECES; p++) begin
      if (p == PIECES - 1) begin
        part = $signed({sample[SAMPLE_BITS-1], sample[PIECE_SPAN*p +: PIECE_SPAN]});
      end else begin
        part = $signed({1'b0, sample[PIECE_SPAN*p +: PIECE_SPAN]});
      end
      piece[p] = PIECE_BITS'(part * $signed(weight));
    end
    return piece;
  endfunction

  function automatic logic signed [LANE_BITS-1:0] join_product(input logic [PIECES-1:0][PIECE_BITS-1:0] piece);
    logic signed [LANE_BITS-1:0] sum;
    sum = '0;
    for (int p = 0; p < PIECES; p++) begin
      sum = sum + (LANE_BITS'($signed(piece[p])) <<< (PIECE_SPAN * p));
    end
    return sum;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SAMPLE_BITS-1:0]                 sample_real;
    logic [SAMPLE_BITS-1:0]                 sample_imag;
    logic [COEFFICIENT_ENTRY-1:0]           coefficient;
    logic [COEFFICIENT_BITS-1:0]            weight_real;
    logic [COEFFICIENT_BITS-1:0]            weight_imag;
    logic                                   piece_clk;
    logic                                   lane_clk;
    logic [PIECES-1:0][PIECE_BITS-1:0]      ii_q;
    logic [PIECES-1:0][PIECE_BITS-1:0]      qq_q;
    logic [PIECES-1:0][PIECE_BITS-1:0]      iq_q;
    logic [PIECES-1:0][PIECE_BITS-1:0]      qi_q;
    logic [LANE_BITS-1:0]                   real_q;
    logic [LANE_BITS-1:0]                   imag_q;

    assign sample_real = sample_q[l][SAMPLE_BITS-1:0];
    assign sample_imag = sample_q[l][ENTRY_BITS-1:SAMPLE_BITS];
    assign coefficient = coefficients[COEFFICIENT_ENTRY * l +: COEFFICIENT_ENTRY];
    assign weight_real = coefficient[COEFFICIENT_BITS-1:0];
    assign weight_imag = coefficient[COEFFICIENT_ENTRY-1:COEFFICIENT_BITS];

    meq_clock_gate u_piece_gate (
      .clk       (clk),
      .enable    (select_active || !reset_n),
      .test_mode (test_mode),
      .gated_clk (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      ii_q <= split_product(sample_real, weight_real);
      qq_q <= split_product(sample_imag, weight_imag);
      iq_q <= split_product(sample_real, weight_imag);
      qi_q <= split_product(sample_imag, weight_real);
    end

    meq_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (product_active || !reset_n),
      .test_mode (test_mode),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      real_q <= join_product(ii_q) - join_product(qq_q);
      imag_q <= join_product(iq_q) + join_product(qi_q);
    end

    assign lane_real_q[l] = real_q;
    assign lane_imag_q[l] = imag_q;
  end

  // ===========================================================================
  // Group sums of four lanes
  // ===========================================================================

  // At 8 lanes the second half adds its lanes to the first half's group sums,
  // which wait in the group registers for that one cycle.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (LAYER_CYCLES > 1 && group_half) begin
        group_real[g] = group_real_q[g];
        group_imag[g] = group_imag_q[g];
      end else begin
        group_real[g] = '0;
        group_imag[g] = '0;
      end
      for (int l = GROUP_LANES * g; l < GROUP_LANES * (g + 1); l++) begin
        group_real[g] = group_real[g] + GROUP_BITS'($signed(lane_real_q[l]));
        group_imag[g] = group_imag[g] + GROUP_BITS'($signed(lane_imag_q[l]));
      end
    end
  end

  meq_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (tree_active || !reset_n),
    .test_mode (test_mode),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    group_real_q <= group_real;
    group_imag_q <= group_imag;
  end

  // ===========================================================================
  // Partial sums to the output stage
  // ===========================================================================

  if (LAYER_CYCLES == 1) begin : g_halves
    logic [1:0][PART_BITS-1:0] half_real_q;
    logic [1:0][PART_BITS-1:0] half_imag_q;

    always_ff @(posedge tree_clk) begin
      for (int p = 0; p < 2; p++) begin
        half_real_q[p] <= PART_BITS'($signed(group_real_q[2*p])) + PART_BITS'($signed(group_real_q[2*p+1]));
        half_imag_q[p] <= PART_BITS'($signed(group_imag_q[2*p])) + PART_BITS'($signed(group_imag_q[2*p+1]));
      end
    end

    assign partial_real = half_real_q;
    assign partial_imag = half_imag_q;
  end else begin : g_groups
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_real[g] = PART_BITS'($signed(group_real_q[g]));
        partial_imag[g] = PART_BITS'($signed(group_imag_q[g]));
      end
    end
  end

endmodule
