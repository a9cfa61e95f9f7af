// -----------------------------------------------------------------------------
// meq_tb_pkg.sv  Case tables and scoreboard of the top testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package meq_tb_pkg;

  import meq_pkg::*;

  // ===========================================================================
  // Case tables
  // ===========================================================================

  localparam int POOL_MAX     = 16;
  localparam int CHANNEL_MAX  = 160;
  localparam int COMBO_MAX    = 400;

  localparam logic [15:0] RHO_FIRST  = 16'h0100;
  localparam logic [15:0] RHO_SECOND = 16'h0400;
  localparam logic [15:0] RHO_THIRD  = 16'h1000;
  localparam logic [15:0] RHO_HIGH   = 16'h3000;
  localparam logic [15:0] RHO_LOW    = 16'h0080;

  // Channel whose layers 0 and 1 are equal
  localparam int COLLINEAR = 148;

  localparam logic [47:0] OUTPUT_INVALID = {VARIANCE_INVALID, 32'h0};

  int pool_size;
  int channel_count;
  int combo_count;

  logic [31:0]               sizes    [3];
  logic [SAMPLE_WORD_BITS-1:0] samples  [POOL_MAX * VECTOR_WORDS];
  logic [BEAT_BITS-1:0]      beats    [CHANNEL_MAX * SUBBAND_BEATS];
  logic [31:0]               combos   [COMBO_MAX];
  logic [OUTPUT_BITS-1:0]    expected [COMBO_MAX * POOL_MAX * LAYERS];

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int errors;
  int error_limit = 25;
  string run_name = "";

  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s: stopped after %0d errors", run_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0t NOTE %s", $realtime, message);
  endfunction

  function automatic void load_cases();
    $readmemh("tests/cases/sizes.hex", sizes);
    pool_size     = sizes[0];
    channel_count = sizes[1];
    combo_count   = sizes[2];
    if (pool_size < 1 || pool_size > POOL_MAX || channel_count < 1 ||
        channel_count > CHANNEL_MAX || combo_count < 1 || combo_count > COMBO_MAX)
      $fatal(1, "case sizes %0d %0d %0d out of range", pool_size, channel_count, combo_count);
    $readmemh("tests/cases/samples.hex", samples);
    $readmemh("tests/cases/beats.hex", beats);
    $readmemh("tests/cases/combos.hex", combos);
    $readmemh("tests/cases/expected.hex", expected);
  endfunction

  function automatic int combo_of(int channel, logic [15:0] rho);
    for (int k = 0; k < combo_count; k++)
      if (combos[k] == {channel[15:0], rho}) return k;
    $fatal(1, "no case for channel %0d at rho 0x%04h", channel, rho);
    return -1;
  endfunction

  // ===========================================================================
  // Subband versions
  // ===========================================================================

  // Version 0 of every subband is the empty filter (combo -1). Each complete
  // update appends its combo, and the outputs may show any version from the
  // highest already shown or required up to the newest one received.
  localparam int VERSION_MAX = 128;

  int versions      [SUBBANDS][VERSION_MAX];
  int version_count [SUBBANDS];
  int first_serial  [SUBBANDS][VERSION_MAX];
  int shown         [SUBBANDS];
  int required [SUBBANDS];

  function automatic void clear_versions();
    for (int s = 0; s < SUBBANDS; s++) begin
      versions[s][0]   = -1;
      version_count[s] = 1;
      shown[s]    = 0;
      required[s] = 0;
    end
  endfunction

  function automatic int newest(int s);
    return version_count[s] - 1;
  endfunction

  function automatic void add_version(int s, int combo);
    if (version_count[s] == VERSION_MAX)
      $fatal(1, "more than %0d versions of subband %0d", VERSION_MAX, s);
    versions[s][version_count[s]] = combo;
    first_serial[s][version_count[s]] = -1;
    version_count[s]++;
  endfunction

  function automatic void require_newest(int s);
    required[s] = newest(s);
  endfunction

  function automatic logic [OUTPUT_BITS-1:0] expected_word(int combo, int pool, int layer);
    if (combo < 0) return OUTPUT_INVALID;
    return expected[(combo * pool_size + pool) * LAYERS + layer];
  endfunction

  // ===========================================================================
  // Vectors on their way
  // ===========================================================================

  typedef struct {
    int     serial;
    int     subband;
    int     pool;
    bit     sos;
    int last_word;
    int     min_version;
  } vector_t;

  vector_t pending [$];

  // ===========================================================================
  // Counters of the core
  // ===========================================================================

  int expect_overrun;
  int expect_framing;
  int expect_link;
  int expect_commits;

  // Cleared by rst_n, so a count after an unspecified drop is not compared
  bit framing_known;
  bit link_known;

  function automatic void clear_counters();
    expect_overrun = 0;
    expect_framing = 0;
    expect_link    = 0;
    expect_commits = 0;
    framing_known  = 1;
    link_known     = 1;
  endfunction

  // ===========================================================================
  // Figures
  // ===========================================================================

  int     latency_max;
  int figure_first;
  int figure_last;
  int     figure_vectors;
  bit     figure_window;

endpackage
