// -----------------------------------------------------------------------------
// meq_mac_array.sv  Complex multiply lanes and adder tree
// -----------------------------------------------------------------------------

module meq_mac_array
  import meq_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              reset_n,
  input  logic                                              test_mode,

  // Select stage
  input  logic                                              select_active,
  input  logic                                              select_first,
  input  logic                                              select_half,
  input  logic [CLUSTER_ANTENNAS*2*COEFFICIENT_BITS-1:0]    layer_image,
  input  logic [CLUSTER_WORDS*SAMPLE_WORD_BITS-1:0]         sample_vector,

  // Later stages
  input  logic                                              product_active,
  input  logic                                              tree_active,
  input  logic                                              group_half,

  // Exact partial sums of a layer, I and Q
  output logic [2*LAYER_CYCLES-1:0][25:0]                   partial_real,
  output logic [2*LAYER_CYCLES-1:0][25:0]                   partial_imag
);

  localparam int COEFFICIENT_ENTRY = 2 * COEFFICIENT_BITS;
  localparam int PRODUCT_BITS      = SAMPLE_BITS + COEFFICIENT_BITS;
  localparam int GROUP_LANES       = (LAYER_CYCLES == 1) ? 2 : 4;
  localparam int GROUPS            = LANES / GROUP_LANES;
  localparam int GROUP_BITS        = 25;
  localparam int PART_BITS         = 26;

  logic                                             sample_clk;
  logic [CLUSTER_ANTENNAS-1:0][ENTRY_BITS-1:0]      sample_q;
  logic [CLUSTER_ANTENNAS-1:0][ENTRY_BITS-1:0]      sample_next;

  logic [LANES-1:0][PRODUCT_BITS-1:0]               product_ii_q;
  logic [LANES-1:0][PRODUCT_BITS-1:0]               product_qq_q;
  logic [LANES-1:0][PRODUCT_BITS-1:0]               product_iq_q;
  logic [LANES-1:0][PRODUCT_BITS-1:0]               product_qi_q;

  logic                                             tree_clk;
  logic signed [GROUPS-1:0][GROUP_BITS-1:0]         group_real;
  logic signed [GROUPS-1:0][GROUP_BITS-1:0]         group_imag;
  logic        [GROUPS-1:0][GROUP_BITS-1:0]         group_real_q;
  logic        [GROUPS-1:0][GROUP_BITS-1:0]         group_imag_q;

  // ===========================================================================
  // Sample operands
  // ===========================================================================

  // The vector is taken at its first layer and held, because the sample
  // buffer may refill its entry before the last layer. At 8 lanes the halves
  // swap every cycle, so that the lanes always read antennas 0 to 7.
  always_comb begin
    if (select_first) begin
      sample_next = sample_vector;
    end else begin
      sample_next = (CLUSTER_ANTENNAS * ENTRY_BITS)'({sample_q, sample_q} >> (LANES * ENTRY_BITS));
    end
  end

  meq_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (select_first || (LANES < CLUSTER_ANTENNAS && select_active) || !reset_n),
    .test_mode (test_mode),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_q <= sample_next;
  end

  // ===========================================================================
  // Lanes: coefficient register and four products
  // ===========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [SAMPLE_BITS-1:0]      sample_i;
    logic signed [SAMPLE_BITS-1:0]      sample_q_part;
    logic signed [COEFFICIENT_BITS-1:0] weight_i;
    logic signed [COEFFICIENT_BITS-1:0] weight_q;
    logic                               lane_clk;
    logic [COEFFICIENT_ENTRY-1:0]       coefficient_q;
    logic [PRODUCT_BITS-1:0]            ii_q;
    logic [PRODUCT_BITS-1:0]            qq_q;
    logic [PRODUCT_BITS-1:0]            iq_q;
    logic [PRODUCT_BITS-1:0]            qi_q;

    meq_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (select_active || product_active || !reset_n),
      .test_mode (test_mode),
      .gated_clk (lane_clk)
    );

    assign sample_i      = sample_q[l][SAMPLE_BITS-1:0];
    assign sample_q_part = sample_q[l][ENTRY_BITS-1:SAMPLE_BITS];
    assign weight_i      = coefficient_q[COEFFICIENT_BITS-1:0];
    assign weight_q      = coefficient_q[COEFFICIENT_ENTRY-1:COEFFICIENT_BITS];

    always_ff @(posedge lane_clk) begin
      coefficient_q <= layer_image[COEFFICIENT_ENTRY * (LANES * (int'(select_half) % LAYER_CYCLES) + l) +: COEFFICIENT_ENTRY];
      ii_q          <= PRODUCT_BITS'(sample_i * weight_i);
      qq_q          <= PRODUCT_BITS'(sample_q_part * weight_q);
      iq_q          <= PRODUCT_BITS'(sample_i * weight_q);
      qi_q          <= PRODUCT_BITS'(sample_q_part * weight_i);
    end

    assign product_ii_q[l] = ii_q;
    assign product_qq_q[l] = qq_q;
    assign product_iq_q[l] = iq_q;
    assign product_qi_q[l] = qi_q;
  end

  // ===========================================================================
  // Group sums of two lanes, or four at 8 lanes
  // ===========================================================================

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_real[g] = '0;
      group_imag[g] = '0;
      for (int l = GROUP_LANES * g; l < GROUP_LANES * (g + 1); l++) begin
        group_real[g] = group_real[g] + GROUP_BITS'($signed(product_ii_q[l]))
                                      - GROUP_BITS'($signed(product_qq_q[l]));
        group_imag[g] = group_imag[g] + GROUP_BITS'($signed(product_iq_q[l]))
                                      + GROUP_BITS'($signed(product_qi_q[l]));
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

  if (LAYER_CYCLES == 1) begin : g_two_parts
    logic [1:0][PART_BITS-1:0] half_real_q;
    logic [1:0][PART_BITS-1:0] half_imag_q;

    always_ff @(posedge tree_clk) begin
      for (int p = 0; p < 2; p++) begin
        logic signed [PART_BITS-1:0] sum_real;
        logic signed [PART_BITS-1:0] sum_imag;
        sum_real = '0;
        sum_imag = '0;
        for (int g = p * GROUPS / 2; g < (p + 1) * GROUPS / 2; g++) begin
          sum_real = sum_real + PART_BITS'($signed(group_real_q[g]));
          sum_imag = sum_imag + PART_BITS'($signed(group_imag_q[g]));
        end
        half_real_q[p] <= sum_real;
        half_imag_q[p] <= sum_imag;
      end
    end

    assign partial_real = half_real_q;
    assign partial_imag = half_imag_q;
  end else begin : g_four_parts
    // The first half's group sums wait while the second half's are formed.
    logic [GROUPS-1:0][GROUP_BITS-1:0] held_real_q;
    logic [GROUPS-1:0][GROUP_BITS-1:0] held_imag_q;

    always_ff @(posedge tree_clk) begin
      if (group_half) begin
        held_real_q <= group_real_q;
        held_imag_q <= group_imag_q;
      end
    end

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_real[g]          = PART_BITS'($signed(held_real_q[g]));
        partial_imag[g]          = PART_BITS'($signed(held_imag_q[g]));
        partial_real[GROUPS + g] = PART_BITS'($signed(group_real_q[g]));
        partial_imag[GROUPS + g] = PART_BITS'($signed(group_imag_q[g]));
      end
    end
  end

endmodule
