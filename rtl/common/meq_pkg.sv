// -----------------------------------------------------------------------------
// meq_pkg.sv  Sizes, number formats and register map
// -----------------------------------------------------------------------------

package meq_pkg;

  // ===========================================================================
  // Sizing
  // ===========================================================================

  // The lane count sets the vector time, 128 / LANES cycles. It must divide 16.
  localparam int LANES                 = 8;
  localparam int VECTOR_CYCLES         = 128 / LANES;
  localparam int LAYER_CYCLES          = 16 / LANES;

  // Cycles from smp_start at a partition's pins to its layer 0 at the pins
  localparam int LOCAL_LATENCY         = 10;

  localparam int CLUSTERS              = 4;
  localparam int CLUSTER_ANTENNAS      = 16;
  localparam int LAYERS                = 8;

  // ===========================================================================
  // Sample stream
  // ===========================================================================

  localparam int SAMPLE_BITS           = 12;
  localparam int ENTRY_BITS            = 2 * SAMPLE_BITS;
  localparam int WORD_ANTENNAS         = 8;
  localparam int SAMPLE_WORD_BITS      = WORD_ANTENNAS * ENTRY_BITS;
  localparam int VECTOR_WORDS          = 8;
  localparam int CLUSTER_WORDS         = 2;

  // ===========================================================================
  // Carriers and subbands
  // ===========================================================================

  localparam int SUBBANDS              = 138;
  localparam int CARRIER_SUBBANDS      = 69;
  localparam int CARRIER_MAX_RB        = 273;
  localparam int SUBBAND_SUBCARRIERS   = 48;
  localparam int RB_SUBCARRIERS        = 12;
  localparam int SUBBAND_BITS          = 8;
  localparam int RB_BITS               = 9;
  localparam int SUBCARRIER_BITS       = 13;

  // ===========================================================================
  // Estimate link
  // ===========================================================================

  localparam int BEAT_ENTRIES          = 4;
  localparam int BEAT_BITS             = BEAT_ENTRIES * ENTRY_BITS;
  localparam int SUBBAND_BEATS         = 128;
  localparam int CLUSTER_BEATS         = SUBBAND_BEATS / CLUSTERS;
  localparam int BEAT_COUNT_BITS       = 7;

  // ===========================================================================
  // Number formats
  // ===========================================================================

  localparam int RHO_BITS              = 16;
  localparam int COEFFICIENT_BITS      = 10;
  localparam int LOCAL_BITS            = 16;
  localparam int VARIANCE_BITS         = 16;
  localparam int WEIGHT_BITS           = 12;
  localparam int OUTPUT_BITS           = 3 * 16;

  // Largest variance, sent for a subband that holds no filter
  localparam logic [VARIANCE_BITS-1:0] VARIANCE_INVALID = '1;

  // Cycles from in_valid to out_valid of meq_reciprocal
  localparam int RECIPROCAL_LATENCY    = 10;

  // ===========================================================================
  // Memories
  // ===========================================================================

  localparam int FILTER_MACROS         = 12;
  localparam int FILTER_WORDS          = 21;
  localparam int FILTER_IMAGE_BITS     = FILTER_WORDS * 128;
  localparam int COMMIT_BUFFERS        = 2;

  localparam int STAGING_SLOTS         = 5;
  localparam int SLOT_WORDS            = 12;

  localparam int WEIGHT_MACROS         = 3;
  localparam int WEIGHT_ENTRY_BITS     = 64;

  // ===========================================================================
  // Scan
  // ===========================================================================

  localparam int CLUSTER_SCAN_CHAINS   = 16;
  localparam int TOP_OWN_SCAN_CHAINS   = 6;
  localparam int TOP_SCAN_CHAINS       = CLUSTERS * CLUSTER_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // ===========================================================================
  // Register map (word addresses)
  // ===========================================================================

  localparam int REG_ADDRESS_BITS      = 6;
  localparam int REG_DATA_BITS         = 32;

  localparam logic [5:0] REG_IDENTITY  = 6'h00;
  localparam logic [5:0] REG_RHO       = 6'h01;
  localparam logic [5:0] REG_CARRIER   = 6'h02;
  localparam logic [5:0] REG_STATUS    = 6'h03;
  localparam logic [5:0] REG_OVERRUN   = 6'h04;
  localparam logic [5:0] REG_EXCESS    = 6'h05;
  localparam logic [5:0] REG_LINK      = 6'h06;
  localparam logic [5:0] REG_COMMITS   = 6'h07;

  localparam logic [31:0] IDENTITY_VALUE = 32'h4D45_5101;
  localparam logic [15:0] RHO_RESET      = 16'h0100;
  localparam logic [8:0]  RB_RESET       = 9'd273;

endpackage
