// -----------------------------------------------------------------------------
// meq_filter_store.sv  Filter store of twelve 256x128 macros
// -----------------------------------------------------------------------------

module meq_filter_store
  import meq_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          test_mode,

  // Layer read, issue stage
  input  logic [FILTER_MACROS-1:0]                      read_mask,
  input  logic [3:0]                                    read_macro,
  input  logic [7:0]                                    read_address,
  input  logic                                          read_odd,

  // Commit writes, one lane for each word class w mod 3
  input  logic [2:0]                                    write_valid,
  input  logic [2:0][1:0]                               write_slot,
  input  logic [2:0][7:0]                               write_address,
  input  logic [2:0][127:0]                             write_data,

  // Coefficients of the lanes, three cycles after the issue and at 8 lanes
  // those of the second half a cycle later
  output logic [LANES*2*COEFFICIENT_BITS-1:0]           coefficients
);

  localparam int WORD_BITS    = 128;
  localparam int LAYER_WORDS  = 3;
  localparam int LAYER_BITS   = CLUSTER_ANTENNAS * 2 * COEFFICIENT_BITS;
  localparam int ODD_OFFSET   = LAYER_WORDS * WORD_BITS - LAYER_BITS;
  localparam int HALF_BITS    = LANES * 2 * COEFFICIENT_BITS;

  logic [FILTER_MACROS-1:0]                     macro_write;
  logic [FILTER_MACROS-1:0][7:0]                macro_address;
  logic [FILTER_MACROS-1:0]                     enable_q;
  logic [FILTER_MACROS-1:0]                     write_q;
  logic [FILTER_MACROS-1:0][7:0]                address_q;
  logic [FILTER_MACROS-1:0][WORD_BITS-1:0]      read_data;

  logic                                         issue_read;
  logic [FILTER_MACROS-1:0]                     first_onehot;
  logic [LAYER_CYCLES:0]                        flight_q;
  logic [1:0][FILTER_MACROS-1:0]                flight_macro_q;
  logic [1:0]                                   flight_odd_q;

  logic [LAYER_WORDS-1:0][FILTER_MACROS-1:0]    word_select;
  logic [LAYER_WORDS-1:0][WORD_BITS-1:0]        layer_words;
  logic [LAYER_WORDS*WORD_BITS-1:0]             layer_flat;
  logic [LAYER_BITS-1:0]                        layer_image;
  logic                                         coefficient_clk;
  logic [HALF_BITS-1:0]                         coefficient_q;

  // ===========================================================================
  // Issue: reads and commit writes to each macro
  // ===========================================================================

  // Macro k takes only words of class k mod 3, from write lane k mod 3.
  always_comb begin
    for (int k = 0; k < FILTER_MACROS; k++) begin
      macro_write[k] = write_valid[k % 3] && (write_slot[k % 3] == 2'(k / 3));
      if (read_mask[k]) begin
        macro_address[k] = read_address + 8'(k < int'(read_macro));
      end else begin
        macro_address[k] = write_address[k % 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= '0;
      write_q  <= '0;
    end else begin
      enable_q <= read_mask | macro_write;
      write_q  <= macro_write;
    end
    address_q <= macro_address;
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  for (genvar k = 0; k < FILTER_MACROS; k++) begin : g_macro
    meq_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable_q[k]),
      .write      (write_q[k]),
      .address    (address_q[k]),
      .write_data (write_data[k % 3]),
      .read_data  (read_data[k])
    );
  end

  // ===========================================================================
  // Layer position alongside the macro access
  // ===========================================================================

  assign issue_read = |read_mask;

  always_comb begin
    first_onehot = '0;
    first_onehot[read_macro] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_q <= '0;
    end else begin
      flight_q <= {flight_q[LAYER_CYCLES-1:0], issue_read};
    end
    flight_macro_q <= {flight_macro_q[0], first_onehot};
    flight_odd_q   <= {flight_odd_q[0], read_odd};
  end

  // ===========================================================================
  // Select of the three words and the layer's 320 bits
  // ===========================================================================

  // The layer is selected as the words leave the macros, and the lanes'
  // coefficients are registered at once.
  always_comb begin
    for (int j = 0; j < LAYER_WORDS; j++) begin
      word_select[j] = FILTER_MACROS'({flight_macro_q[1], flight_macro_q[1]} >> (FILTER_MACROS - j));
      layer_words[j] = '0;
      for (int k = 0; k < FILTER_MACROS; k++) begin
        layer_words[j] |= {WORD_BITS{word_select[j][k]}} & read_data[k];
      end
    end
  end

  assign layer_flat  = layer_words;
  assign layer_image = flight_odd_q[1] ? layer_flat[ODD_OFFSET +: LAYER_BITS] : layer_flat[0 +: LAYER_BITS];

  if (LAYER_CYCLES == 1) begin : g_whole_layer
    meq_clock_gate u_coefficient_gate (
      .clk       (clk),
      .enable    (flight_q[1] || !reset_n),
      .test_mode (test_mode),
      .gated_clk (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      coefficient_q <= layer_image;
    end
  end else begin : g_half_layers
    // The second half waits a cycle beside the first.
    logic                 upper_clk;
    logic [HALF_BITS-1:0] upper_q;

    meq_clock_gate u_upper_gate (
      .clk       (clk),
      .enable    (flight_q[1] || !reset_n),
      .test_mode (test_mode),
      .gated_clk (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_q <= layer_image[HALF_BITS +: HALF_BITS];
    end

    meq_clock_gate u_coefficient_gate (
      .clk       (clk),
      .enable    (flight_q[1] || flight_q[2] || !reset_n),
      .test_mode (test_mode),
      .gated_clk (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      coefficient_q <= flight_q[1] ? layer_image[0 +: HALF_BITS] : upper_q;
    end
  end

  assign coefficients = coefficient_q;

endmodule
