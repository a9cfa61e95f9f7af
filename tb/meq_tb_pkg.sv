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
  localparam int FUSION_MAX   = 128;
  localparam int SINGLE_MAX   = 16;

  localparam string CASE_FOLDER = "tests/cases/";

  localparam logic [15:0] RHO_FIRST  = 16'h0100;
  localparam logic [15:0] RHO_SECOND = 16'h0400;
  localparam logic [15:0] RHO_THIRD  = 16'h1000;
  localparam logic [15:0] RHO_HIGH   = 16'h3000;
  localparam logic [15:0] RHO_LOW    = 16'h0080;

  // Channel whose layers 0 and 1 are equal
  localparam int COLLINEAR = 148;

  localparam logic [47:0] OUTPUT_INVALID = {VARIANCE_INVALID, 32'h0};

  // Release 1.1 register values
  localparam logic [5:0]  FUSION_ADDRESS     = 6'h08;
  localparam logic [3:0]  FUSION_RESET_VALUE = 4'hF;
  localparam logic [31:0] IDENTITY_EXPECTED  = 32'h4D45_5102;
  localparam int          ENABLES            = 1 << CLUSTERS;

  // The fused variance of a lone partition equals its own below this value.
  localparam logic [15:0] SINGLE_EXACT_BELOW = 16'h4000;

  int pool_size;
  int channel_count;
  int combo_count;
  int fusion_count;
  int single_count;

  logic [31:0]               sizes    [3];
  logic [SAMPLE_WORD_BITS-1:0] samples  [POOL_MAX * VECTOR_WORDS];
  logic [BEAT_BITS-1:0]      beats    [CHANNEL_MAX * SUBBAND_BEATS];
  logic [31:0]               combos   [COMBO_MAX];
  logic [OUTPUT_BITS-1:0]    expected [COMBO_MAX * POOL_MAX * LAYERS];

  // Pairs at an enable other than 0xF, and the own outputs of a lone partition
  logic [31:0]               fusion_sizes    [2];
  logic [31:0]               fusion_combos   [FUSION_MAX];
  logic [OUTPUT_BITS-1:0]    fusion_expected [FUSION_MAX * POOL_MAX * LAYERS];
  logic [OUTPUT_BITS-1:0]    single_outputs  [SINGLE_MAX * POOL_MAX * LAYERS];
  int                        fusion_index    [COMBO_MAX][ENABLES];
  int                        single_index    [COMBO_MAX][ENABLES];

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
    int single;
    $readmemh({CASE_FOLDER, "sizes.hex"}, sizes);
    pool_size     = sizes[0];
    channel_count = sizes[1];
    combo_count   = sizes[2];
    if (pool_size < 1 || pool_size > POOL_MAX || channel_count < 1 ||
        channel_count > CHANNEL_MAX || combo_count < 1 || combo_count > COMBO_MAX)
      $fatal(1, "case sizes %0d %0d %0d out of range", pool_size, channel_count, combo_count);
    $readmemh({CASE_FOLDER, "samples.hex"}, samples);
    $readmemh({CASE_FOLDER, "beats.hex"}, beats);
    $readmemh({CASE_FOLDER, "combos.hex"}, combos);
    $readmemh({CASE_FOLDER, "expected.hex"}, expected);

    $readmemh({CASE_FOLDER, "fusion_sizes.hex"}, fusion_sizes);
    fusion_count = fusion_sizes[0];
    single_count = fusion_sizes[1];
    if (fusion_count < 1 || fusion_count > FUSION_MAX || single_count < 1 ||
        single_count > SINGLE_MAX)
      $fatal(1, "fusion case sizes %0d %0d out of range", fusion_count, single_count);
    $readmemh({CASE_FOLDER, "fusion_combos.hex"}, fusion_combos);
    $readmemh({CASE_FOLDER, "fusion_expected.hex"}, fusion_expected);
    $readmemh({CASE_FOLDER, "single.hex"}, single_outputs);

    // Index by release pair and enable
    for (int k = 0; k < combo_count; k++)
      for (int e = 0; e < ENABLES; e++) begin
        fusion_index[k][e] = -1;
        single_index[k][e] = -1;
      end
    single = 0;
    for (int k = 0; k < fusion_count; k++) begin
      int base;
      int enable;
      enable = int'(fusion_combos[k][31:28]);
      base = combo_of(int'(fusion_combos[k][27:16]), fusion_combos[k][15:0]);
      fusion_index[base][enable] = k;
      if ($countones(enable) == 1) begin
        single_index[base][enable] = single;
        single++;
      end
    end
    if (single != single_count)
      $fatal(1, "%0d lone-partition pairs, the sizes file gives %0d", single, single_count);
  endfunction

  function automatic int combo_of(int channel, logic [15:0] rho);
    for (int k = 0; k < combo_count; k++)
      if (combos[k] == {channel[15:0], rho}) return k;
    $fatal(1, "no case for channel %0d at rho 0x%04h", channel, rho);
    return -1;
  endfunction

  function automatic bit has_case(int combo, int enable);
    return enable == 0 || enable == int'(FUSION_RESET_VALUE) || fusion_index[combo][enable] >= 0;
  endfunction

  // ===========================================================================
  // Subband versions
  // ===========================================================================

  // Version 0 of every subband is the empty filter (combo -1). Each complete
  // update appends its combo, and the outputs may show any version from the
  // highest already shown or required up to the newest one received.
  // A version also keeps the enable values its weights may have been
  // computed with, one bit each, narrowed to those that its first vector
  // agrees with.
  localparam int VERSION_MAX = 128;

  int                  versions      [SUBBANDS][VERSION_MAX];
  logic [ENABLES-1:0]  choices       [SUBBANDS][VERSION_MAX];
  int                  version_count [SUBBANDS];
  int                  first_serial  [SUBBANDS][VERSION_MAX];
  int                  update_serial [SUBBANDS][VERSION_MAX];
  int                  shown         [SUBBANDS];
  int required [SUBBANDS];

  // Changes of the version shown by successive vectors of a subband
  int                  switches      [SUBBANDS];

  // Updates in the order of their last beats, until a COMMITS read shows
  // that their weights are computed
  typedef struct {
    int serial;
    int subband;
    int version;
  } update_t;

  update_t open_updates [$];

  // Vectors judged at each enable, and lone-partition layers checked
  int enable_vectors [ENABLES];
  int single_layers;

  function automatic void clear_versions();
    for (int s = 0; s < SUBBANDS; s++) begin
      versions[s][0]   = -1;
      choices[s][0]    = '1;
      version_count[s] = 1;
      shown[s]    = 0;
      required[s] = 0;
      switches[s] = 0;
    end
    open_updates.delete();
  endfunction

  function automatic int newest(int s);
    return version_count[s] - 1;
  endfunction

  function automatic void check_choices(int combo, logic [ENABLES-1:0] mask);
    for (int e = 0; e < ENABLES; e++)
      if (mask[e] && !has_case(combo, e))
        $fatal(1, "no case for channel %0d at rho 0x%04h with FUSION 0x%0h", combos[combo][31:16],
               combos[combo][15:0], e);
  endfunction

  function automatic void add_version(int s, int combo, logic [ENABLES-1:0] mask, int serial);
    if (version_count[s] == VERSION_MAX)
      $fatal(1, "more than %0d versions of subband %0d", VERSION_MAX, s);
    check_choices(combo, mask);
    versions[s][version_count[s]] = combo;
    choices[s][version_count[s]] = mask;
    first_serial[s][version_count[s]] = -1;
    update_serial[s][version_count[s]] = serial;
    open_updates.push_back('{serial: serial, subband: s, version: version_count[s]});
    version_count[s]++;
  endfunction

  // The core may hold another enable from now on, which every update whose
  // weights may still be started can take.
  function automatic void widen_choices(logic [ENABLES-1:0] mask);
    foreach (open_updates[k]) begin
      check_choices(versions[open_updates[k].subband][open_updates[k].version], mask);
      choices[open_updates[k].subband][open_updates[k].version] |= mask;
    end
  endfunction

  // The normalizer takes subbands in link order, so once count updates are
  // committed, or the one of that serial is shown, the first count have
  // their weights.
  function automatic void updates_settled(int count);
    while (open_updates.size() > 0 && open_updates[0].serial <= count)
      void'(open_updates.pop_front());
  endfunction

  function automatic void require_newest(int s);
    required[s] = newest(s);
  endfunction

  function automatic logic [OUTPUT_BITS-1:0] expected_word(int combo, int enable, int pool,
                                                          int layer);
    if (combo < 0 || enable == 0) return OUTPUT_INVALID;
    if (enable == int'(FUSION_RESET_VALUE))
      return expected[(combo * pool_size + pool) * LAYERS + layer];
    return fusion_expected[(fusion_index[combo][enable] * pool_size + pool) * LAYERS + layer];
  endfunction

  function automatic logic [OUTPUT_BITS-1:0] single_word(int combo, int enable, int pool,
                                                        int layer);
    return single_outputs[(single_index[combo][enable] * pool_size + pool) * LAYERS + layer];
  endfunction

  function automatic string enable_list(logic [ENABLES-1:0] mask);
    string text;
    text = "";
    for (int e = 0; e < ENABLES; e++)
      if (mask[e]) text = {text, text == "" ? "" : " or ", $sformatf("0x%0h", e)};
    return text;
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
