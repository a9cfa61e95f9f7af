// -----------------------------------------------------------------------------
// meq_tb.sv  Self-checking top-level testbench of meq_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module meq_tb;

  import meq_pkg::*;
  import meq_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam real REG_PERIOD_NS = 20.0;

  // Core edges after a reset release within which the core surely holds
  // what it held before: rst_n leaves the core in reset for two more edges,
  // and rst_reg_n holds the register domain for one register cycle.
  localparam int CORE_SURE_CYCLES = 2;
  localparam int REG_SURE_CYCLES  = 16;

  real  period_ns = 0.714;
  logic clk       = 0;
  logic clk_reg   = 0;
  logic rst_n     = 0;
  logic rst_reg_n = 0;
  int   cycle     = 0;
  int   reg_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      cycle++;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // The register clock starts out of phase with the core's.
  initial begin
    #3.1;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1;
      reg_cycle++;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 0;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                         smp_valid;
  logic                         smp_sos;
  logic [SAMPLE_WORD_BITS-1:0]  smp_data;
  logic                         est_valid;
  logic                         est_first;
  logic [SUBBAND_BITS-1:0]      est_subband;
  logic [BEAT_BITS-1:0]         est_data;
  logic                         est_ready;
  logic                         out_valid;
  logic                         out_sos;
  logic [2:0]                   out_layer;
  logic [OUTPUT_BITS-1:0]       out_data;
  logic                         reg_req;
  logic                         reg_write;
  logic [REG_ADDRESS_BITS-1:0]  reg_address;
  logic [REG_DATA_BITS-1:0]     reg_write_data;
  logic                         reg_ack;
  logic [REG_DATA_BITS-1:0]     reg_read_data;
  logic                         scan_en   = 1'b0;
  logic                         test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0]   scan_in   = '0;
  logic [TOP_SCAN_CHAINS-1:0]   scan_out;

  meq_top dut (
    .clk, .rst_n, .clk_reg, .rst_reg_n,
    .smp_valid, .smp_sos, .smp_data,
    .est_valid, .est_first, .est_subband, .est_data, .est_ready,
    .out_valid, .out_sos, .out_layer, .out_data,
    .reg_req, .reg_write, .reg_address, .reg_write_data, .reg_ack, .reg_read_data,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  meq_tb_checker u_checker (
    .clk, .clk_reg, .rst_n, .rst_reg_n, .cycle,
    .est_valid, .est_first, .est_subband, .est_data, .est_ready,
    .out_valid, .out_sos, .out_layer, .out_data,
    .reg_req, .reg_write, .reg_address, .reg_write_data, .reg_ack, .reg_read_data
  );

  // ===========================================================================
  // Random fill for idle ports
  // ===========================================================================

  function automatic logic [SAMPLE_WORD_BITS-1:0] random_word();
    logic [SAMPLE_WORD_BITS-1:0] value;
    for (int i = 0; i < SAMPLE_WORD_BITS / 32; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    return {$urandom, $urandom, $urandom};
  endfunction

  // ===========================================================================
  // Configuration as the core holds it
  // ===========================================================================

  typedef struct {
    logic [15:0] rho;
    int          rb0;
    int          rb1;
    logic [3:0]  fusion;
  } config_t;

  localparam config_t CONFIG_RESET = '{rho: RHO_RESET, rb0: int'(RB_RESET), rb1: int'(RB_RESET),
                                       fusion: FUSION_RESET_VALUE};

  // NONE: surely without a configuration; WAKING: released, may have it;
  // VALID: holds core_config, or next_config once moving has settled
  typedef enum int {CORE_NONE, CORE_WAKING, CORE_VALID} core_phase_t;

  config_t     reg_config;
  config_t     core_config;
  config_t     next_config;
  core_phase_t core_phase;
  bit          moving;
  int          none_until;
  int          old_until;

  // Enable values the core may hold from now on, one bit each
  logic [ENABLES-1:0] core_enables;
  int                 core_resets;

  // Updates are widened and settled by processes of their own, because the
  // register tasks that start them are expanded at every call.
  event enables_grew;
  event commits_read;
  int   commits_count;

  always @(enables_grew) widen_choices(core_enables);
  always @(commits_read) updates_settled(commits_count);

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // The configuration in force at this edge for a start-of-symbol word
  // (carriers) or a first beat (rho); fails where the bench cannot know it.
  function automatic bit config_now(output config_t value, input bit carriers);
    value = core_config;
    if (core_phase == CORE_NONE) return 0;
    if (core_phase == CORE_WAKING) begin
      fail("bench: flag sent while the configuration may or may not have crossed");
      return 0;
    end
    if (moving && cycle > old_until) begin
      if (carriers ? (next_config.rb0 != core_config.rb0 || next_config.rb1 != core_config.rb1)
                   : next_config.rho != core_config.rho)
        fail("bench: flag sent while a configuration change is crossing");
      value = next_config;
    end
    return 1;
  endfunction

  function automatic void config_written();
    if (core_phase == CORE_NONE) return;
    if (!moving) old_until = cycle;
    moving = 1;
    next_config = reg_config;
    core_enables[reg_config.fusion] = 1;
    -> enables_grew;
  endfunction

  function automatic void config_arrived();
    core_phase   = CORE_VALID;
    core_config  = reg_config;
    moving       = 0;
    core_enables = '0;
    core_enables[reg_config.fusion] = 1;
  endfunction

  // ===========================================================================
  // Sample stream
  // ===========================================================================

  typedef struct {
    bit word;
    bit sos;
    int pool;
    int index;
  } stream_item_t;

  stream_item_t stream_queue [$];
  stream_item_t stream_tag;
  int           pool_serial;

  always @(negedge clk) begin
    stream_item_t item;
    item.word = 0;
    if (stream_queue.size() > 0) item = stream_queue.pop_front();
    stream_tag = item;
    if (item.word) begin
      smp_valid = 1;
      smp_sos   = item.sos;
      smp_data  = samples[item.pool * VECTOR_WORDS + item.index];
    end else begin
      smp_valid = 0;
      smp_sos   = 1'($urandom);
      smp_data  = random_word();
    end
  end

  function automatic int next_pool();
    pool_serial++;
    return (7 * pool_serial + 3) % pool_size;
  endfunction

  function automatic void queue_idle(int cycles);
    stream_item_t idle;
    idle.word = 0;
    repeat (cycles) stream_queue.push_back(idle);
  endfunction

  function automatic void queue_words(int pool, int first, int last, bit sos, int gap = 0);
    stream_item_t item;
    for (int k = first; k <= last; k++) begin
      item = '{word: 1, sos: sos && k == first, pool: pool, index: k};
      stream_queue.push_back(item);
      if (k < last) queue_idle(gap);
    end
  endfunction

  function automatic void queue_vector(bit sos = 0, int gap = 0);
    queue_words(next_pool(), 0, VECTOR_WORDS - 1, sos, gap);
  endfunction

  // One vector every 128/L cycles, back to back at 16 lanes
  function automatic void queue_paced(bit sos = 0);
    queue_vector(sos);
    queue_idle(VECTOR_CYCLES - VECTOR_WORDS);
  endfunction

  function automatic void queue_symbol(int vectors);
    for (int v = 0; v < vectors; v++) queue_paced(v == 0);
  endfunction

  function automatic int symbol_vectors();
    return RB_SUBCARRIERS * (reg_config.rb0 + reg_config.rb1);
  endfunction

  task automatic stream_wait();
    while (stream_queue.size() > 0) @(posedge clk);
    @(posedge clk);
  endtask

  // ===========================================================================
  // Estimate link
  // ===========================================================================

  typedef struct {
    bit beat;
    bit first;
    int subband;
    int channel;
    int index;
  } link_item_t;

  link_item_t link_queue [$];
  link_item_t link_tag;
  bit         link_presenting;
  bit         link_taken;

  always @(negedge clk) begin
    link_item_t item;
    if (!(link_presenting && !link_taken)) begin
      item.beat = 0;
      if (link_queue.size() > 0) item = link_queue.pop_front();
      link_tag        = item;
      link_presenting = item.beat;
      if (item.beat) begin
        est_valid   = 1;
        est_first   = item.first;
        est_subband = item.first ? 8'(item.subband) : 8'($urandom);
        est_data    = beats[item.channel * SUBBAND_BEATS + item.index];
      end else begin
        est_valid   = 0;
        est_first   = 1'($urandom);
        est_subband = 8'($urandom);
        est_data    = random_beat();
      end
    end
  end

  function automatic void queue_link_idle(int cycles);
    link_item_t idle;
    idle.beat = 0;
    repeat (cycles) link_queue.push_back(idle);
  endfunction

  function automatic void queue_beats(int subband, int channel, int first, int last,
                                      bit flag, int gap = 0);
    link_item_t item;
    for (int b = first; b <= last; b++) begin
      item = '{beat: 1, first: flag && b == first, subband: subband, channel: channel,
               index: b};
      link_queue.push_back(item);
      if (gap > 0 && b < last) queue_link_idle($urandom_range(gap));
    end
  endfunction

  function automatic void queue_subband(int subband, int channel, int gap = 0);
    queue_beats(subband, channel, 0, SUBBAND_BEATS - 1, 1, gap);
  endfunction

  task automatic link_wait();
    while (link_queue.size() > 0 || link_presenting) @(posedge clk);
  endtask

  task automatic link_flush();
    link_queue.delete();
    @(negedge clk);
    link_presenting = 0;
    link_taken      = 0;
    est_valid       = 0;
  endtask

  // ===========================================================================
  // Port model of the core
  // ===========================================================================

  // Stream state
  bit          armed;
  config_t     symbol_config;
  int          symbol_vector;
  int          vector_words;
  int          vector_pool;
  int          vector_min;
  int          vector_serial;
  bit          have_complete;
  int          last_complete;
  bit          have_kept;
  int          last_kept;

  // Link state
  int          open_beats;
  bit          link_synced;
  int          open_subband;
  int          open_channel;
  logic [15:0] open_rho;
  bit          open_mixed;
  int          first_beat_cycle;
  int          last_beat_cycle;
  int          closing_stalls;
  int          link_stalls;
  bit          full_rate_required;

  // Beat waiting in a row, bound 0 for none
  int          stall_cycles;
  int          stall_bound;

  // Beats of a partition's 32 that may see est_ready low, for the skid
  // buffer at the pins; later ones belong to a partition that has its slot.
  localparam int READY_SLACK = 4;

  function automatic int subband_of(int v, config_t c);
    int n0;
    int n1;
    n0 = RB_SUBCARRIERS * c.rb0;
    n1 = RB_SUBCARRIERS * c.rb1;
    if (v < n0) return v / SUBBAND_SUBCARRIERS;
    if (v < n0 + n1) return CARRIER_SUBBANDS + (v - n0) / SUBBAND_SUBCARRIERS;
    return -1;
  endfunction

  function automatic void vector_complete();
    bit      overrun;
    int      s;
    vector_t record;

    overrun = have_complete && cycle - last_complete < VECTOR_CYCLES;
    if (overrun != (have_kept && cycle - last_kept < VECTOR_CYCLES))
      fail("bench: overrun depends on whether a dropped vector counts");
    s = subband_of(symbol_vector, symbol_config);
    if (overrun && s < 0) fail("bench: vector is both an overrun and in excess");

    if (overrun) begin
      expect_overrun++;
    end else if (s < 0) begin
      expect_framing++;
    end else begin
      record = '{serial: vector_serial, subband: s, pool: vector_pool, sos: symbol_vector == 0,
                 last_word: cycle, min_version: vector_min};
      pending.push_back(record);
      have_kept = 1;
      last_kept = cycle;
    end
    vector_serial++;
    have_complete = 1;
    last_complete = cycle;
    symbol_vector++;
    vector_words = 0;
  endfunction

  function automatic void sample_word();
    config_t c;
    int      s;
    if (smp_sos) begin
      if (armed && vector_words != 0) expect_framing++;
      armed = config_now(c, 1);
      symbol_config = c;
      symbol_vector = 0;
      vector_words  = 0;
    end
    if (!armed) return;

    if (vector_words == 0) begin
      vector_pool = stream_tag.pool;
      s = subband_of(symbol_vector, symbol_config);
      vector_min = s >= 0 ? required[s] : 0;
    end
    if (!stream_tag.word || stream_tag.pool != vector_pool || stream_tag.index != vector_words)
      fail("bench: vector assembled from words of different vectors");
    vector_words++;
    if (vector_words == VECTOR_WORDS) vector_complete();
  endfunction

  function automatic void link_beat();
    config_t c;
    if (est_first) begin
      if (open_beats > 0) expect_link++;
      void'(config_now(c, 0));
      link_synced      = 1;
      open_beats       = 1;
      open_subband     = int'(est_subband);
      open_channel     = link_tag.channel;
      open_rho         = c.rho;
      open_mixed       = link_tag.index != 0;
      first_beat_cycle = cycle;
    end else if (open_beats > 0) begin
      if (link_tag.channel != open_channel || link_tag.index != open_beats) open_mixed = 1;
      open_beats++;
    end else if (link_synced) begin
      fail("bench: beat without est_first after a complete subband");
    end

    if (open_beats == SUBBAND_BEATS) begin
      if (open_subband >= SUBBANDS) begin
        expect_link++;
      end else begin
        if (open_mixed) fail("bench: subband assembled from beats of different subbands");
        if (core_enables == '0) fail("bench: subband taken while the core has no enable");
        add_version(open_subband, combo_of(open_channel, open_rho), core_enables,
                    expect_commits + 1);
        expect_commits++;
      end
      last_beat_cycle = cycle;
      closing_stalls  = 0;
      open_beats      = 0;
    end
  endfunction

  always @(posedge clk) begin
    link_taken = 0;
    if (!rst_n) begin
      armed         = 0;
      vector_words  = 0;
      have_complete = 0;
      have_kept     = 0;
      open_beats    = 0;
      link_synced   = 0;
      stall_cycles  = 0;
    end else begin
      if (core_phase == CORE_NONE && cycle > none_until) core_phase = CORE_WAKING;
      if (core_phase == CORE_WAKING && est_ready) config_arrived();

      if (smp_valid) sample_word();

      stall_cycles = est_valid && !est_ready ? stall_cycles + 1 : 0;
      if (stall_bound > 0 && stall_cycles == stall_bound + 1)
        fail($sformatf("est_ready low for more than %0d cycles with a beat waiting", stall_bound));

      if (est_valid && !est_ready) begin
        link_stalls++;

        // One idle cycle within four of a subband's last beat closes it.
        if (full_rate_required) begin
          if (cycle - last_beat_cycle > 4 || closing_stalls > 0)
            fail($sformatf("est_ready low %0d cycles after the last beat of a subband, %s",
                           cycle - last_beat_cycle, "in a burst that the free slots must take"));
          closing_stalls++;
        end
        if (!est_first && open_beats > 0 && open_subband < SUBBANDS &&
            open_beats % CLUSTER_BEATS >= READY_SLACK)
          fail($sformatf("est_ready low at beat %0d of subband %0d", open_beats, open_subband));
      end
      if (est_valid && est_ready) begin
        link_taken = 1;
        link_beat();
      end
    end
  end

  // ===========================================================================
  // Register port
  // ===========================================================================

  bit reg_busy;

  initial begin
    reg_req        = 0;
    reg_write      = 0;
    reg_address    = '0;
    reg_write_data = '0;
  end

  task automatic reg_access(input bit write, input logic [5:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            input bit at_once = 0);
    int edges;
    int resets;
    bit counted;
    while (reg_busy) @(posedge clk_reg);
    reg_busy = 1;
    if (!at_once) @(negedge clk_reg);

    // The core may see a write from the moment it is requested.
    if (write && rst_reg_n &&
        (address == REG_RHO || address == REG_CARRIER || address == FUSION_ADDRESS)) begin
      if (address == REG_RHO) reg_config.rho = data[15:0];
      if (address == REG_CARRIER) begin
        reg_config.rb0 = clamp(int'(data[8:0]), 1, CARRIER_MAX_RB);
        reg_config.rb1 = clamp(int'(data[24:16]), 0, CARRIER_MAX_RB);
      end
      if (address == FUSION_ADDRESS) reg_config.fusion = data[3:0];
      config_written();
    end
    resets = core_resets;
    counted = !write && address == REG_COMMITS && core_phase == CORE_VALID;
    reg_req        = 1;
    reg_write      = write;
    reg_address    = address;
    reg_write_data = data;

    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (!reg_ack && edges < 400);
    if (!reg_ack) fail($sformatf("no reg_ack for address 0x%02h", address));
    read_data = reg_read_data;
    if (counted && reg_ack && resets == core_resets && core_phase == CORE_VALID) begin
      commits_count = int'(read_data[15:0]);
      -> commits_read;
    end

    @(negedge clk_reg);
    reg_req        = 0;
    reg_write      = 1'($urandom);
    reg_address    = 6'($urandom);
    reg_write_data = $urandom;
    edges = 0;
    while (reg_ack && edges < 400) begin
      @(posedge clk_reg);
      edges++;
    end

    reg_busy = 0;
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [5:0] address, output logic [31:0] data);
    reg_access(0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== value)
      fail($sformatf("%s: address 0x%02h reads 0x%08h, expected 0x%08h", what, address, data,
                     value));
  endtask

  function automatic logic [31:0] carrier_word(int rb0, int rb1);
    return {7'd0, 9'(rb1), 7'd0, 9'(rb0)};
  endfunction

  task automatic set_config(int rb0, int rb1, logic [15:0] rho);
    reg_write_word(REG_CARRIER, carrier_word(rb0, rb1));
    reg_write_word(REG_RHO, {16'd0, rho});
    wait_config();
  endtask

  // Bits 31 to 4 of FUSION are written at random, as they must be ignored.
  task automatic write_fusion(logic [3:0] enable, bit at_once = 0);
    logic [31:0] ignored;
    reg_access(1, FUSION_ADDRESS, {28'($urandom), enable}, ignored, at_once);
  endtask

  task automatic set_fusion(logic [3:0] enable);
    write_fusion(enable);
    reg_expect(FUSION_ADDRESS, 32'(enable), "FUSION after a write");
    wait_config();
  endtask

  // Polls STATUS until the core holds the configuration written last
  task automatic wait_config();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      polls++;
    end while (status[2:0] !== 3'b100 && polls < 100);
    if (status[2:0] !== 3'b100)
      fail($sformatf("STATUS 0x%08h: the configuration did not reach the core", status));
    if (status[31:3] !== '0) fail($sformatf("STATUS 0x%08h: bits above 2 set", status));
    config_arrived();
  endtask

  // Waits until every subband received has been committed, by COMMITS
  task automatic wait_commits(int limit_cycles = 60000);
    logic [31:0] count;
    int start;
    start = cycle;
    do reg_read_word(REG_COMMITS, count);
    while (count[15:0] != 16'(expect_commits) && cycle - start < limit_cycles);
    if (count[15:0] != 16'(expect_commits))
      fail($sformatf("COMMITS %0d after %0d cycles, expected %0d", count[15:0], cycle - start,
                     expect_commits));
    for (int s = 0; s < SUBBANDS; s++) require_newest(s);
  endtask

  task automatic check_counters();
    if (link_presenting || open_beats > 0 || link_queue.size() > 0)
      fail("bench: counters read while a subband is open");
    reg_expect(REG_OVERRUN, 32'(expect_overrun), "OVERRUN");
    if (framing_known) reg_expect(REG_EXCESS, 32'(expect_framing), "FRAMING");
    if (link_known) reg_expect(REG_LINK, 32'(expect_link), "LINK");
    reg_expect(REG_COMMITS, 32'(expect_commits), "COMMITS");
  endtask

  // ===========================================================================
  // Reset sequences
  // ===========================================================================

  task automatic wait_cycle(int target);
    while (cycle < target) @(posedge clk);
  endtask

  // Asserted between edges, as the reset is asynchronous: after the next
  // rising edge, or at once when the caller stands between edges
  task automatic core_reset_assert(bit now = 0);
    if (!now) begin
      @(posedge clk);
      #(period_ns * 0.3);
    end
    rst_n = 0;
    core_phase = CORE_NONE;
    none_until = 32'h7fff_ffff;
    moving = 0;
    core_enables = '0;
    core_resets++;
    @(posedge clk);
    @(negedge clk);
    clear_versions();
    clear_counters();
  endtask

  // Released at a falling edge; the next rising edge is the first cycle out
  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1;
    none_until = cycle + CORE_SURE_CYCLES;
  endtask

  task automatic reg_reset_assert();
    @(posedge clk_reg);
    #(REG_PERIOD_NS * 0.3);
    rst_reg_n = 0;
  endtask

  task automatic reg_reset_release();
    @(negedge clk_reg);
    rst_reg_n = 1;
    reg_config = CONFIG_RESET;
    config_written();
    old_until = cycle + REG_SURE_CYCLES;
  endtask

  // The register domain must see the reset to send the configuration again,
  // so a pulse lasts several register cycles.
  task automatic core_reset_pulse(int cycles = 200);
    core_reset_assert();
    wait_cycle(cycle + cycles);
    core_reset_release();
    core_wait_ready();
  endtask

  task automatic core_wait_ready();
    int start;
    start = cycle;
    while (core_phase != CORE_VALID && cycle - start < 20000) @(posedge clk);
    if (core_phase != CORE_VALID) fail("est_ready did not rise after rst_n was released");
  endtask

  task automatic power_on();
    logic [31:0] identity;
    rst_n = 0;
    rst_reg_n = 0;
    core_phase = CORE_NONE;
    none_until = 32'h7fff_ffff;
    reg_config = CONFIG_RESET;
    core_enables = '0;
    clear_versions();
    clear_counters();
    repeat (4) @(posedge clk_reg);

    // A request in the first cycle after rst_reg_n ends is served. The core
    // is released by a process of its own without a join, since Verilator
    // may split this process between a fork and its join, which then does
    // not compile.
    @(negedge clk_reg);
    rst_reg_n = 1;
    fork
      begin
        repeat (3) @(posedge clk_reg);
        core_reset_release();
      end
    join_none
    reg_access(0, REG_IDENTITY, '0, identity, 1);
    wait (rst_n);
    if (identity !== IDENTITY_EXPECTED)
      fail($sformatf("IDENTITY 0x%08h in the first cycle after reset", identity));
    wait_config();
  endtask

  // ===========================================================================
  // Common run steps
  // ===========================================================================

  task automatic drain();
    stream_wait();
    link_wait();
    while (pending.size() > 0 || u_checker.in_vector) @(posedge clk);
    repeat (40) @(posedge clk);
  endtask

  task automatic load(int subband, int channel);
    queue_subband(subband, channel);
    link_wait();
  endtask

  // Streams back to back from edge start, which must lie ahead
  task automatic stream_from(int start, int symbols, int vectors);
    if (stream_queue.size() > 0 || cycle >= start)
      fail("bench: stream start already passed");
    wait_cycle(start - 1);
    repeat (symbols) queue_symbol(vectors);
  endtask

  // Paced symbols while streaming is set. The queue is kept short, so that
  // the stream stops at the end of a vector.
  bit streaming;

  task automatic stream_while(int vectors);
    int v;
    v = 0;
    while (streaming) begin
      queue_paced(v == 0);
      v = (v + 1) % vectors;
      while (streaming && stream_queue.size() > VECTOR_CYCLES) @(posedge clk);
    end
  endtask

  // Polls COMMITS until it reads count or more, bound cycles at most after
  // the edge origin. The last read is requested at that deadline, so that
  // its crossing counts in the design's favour.
  task automatic commits_within(int origin, int bound, int count, string what, string from,
                                output bit met);
    logic [31:0] value;
    do reg_read_word(REG_COMMITS, value);
    while (value[15:0] < 16'(count) && cycle < origin + bound - 300);
    if (value[15:0] < 16'(count)) begin
      wait_cycle(origin + bound);
      reg_read_word(REG_COMMITS, value);
    end
    met = value[15:0] >= 16'(count);
    if (met)
      note($sformatf("%s: COMMITS %0d read %0d cycles after %s", what, value[15:0],
                     cycle - origin, from));
    else
      fail($sformatf("%s: COMMITS %0d read %0d cycles after %s, expected %0d within %0d",
                     what, value[15:0], cycle - origin, from, count, bound));
  endtask

  // Probes subband 0 until the newest version shows; returns the first
  // word's edge of the first vector that shows it
  task automatic probe_until_new(int start, int period, output int seen,
                                 output int last_old);
    int target;
    target = newest(0);
    last_old = start;
    seen = -1;
    for (int t = start; t < start + 6000; t += period) begin
      wait_cycle(t - 1);
      queue_vector(1);
      wait_cycle(t + 20 + VECTOR_CYCLES + 2);
      while (pending.size() > 0 || u_checker.in_vector) @(posedge clk);
      if (shown[0] == target) begin
        seen = t;
        break;
      end
      last_old = t;
    end
    if (seen < 0) fail("probe: the new filter never showed");
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  localparam int SMALL_RB0 = 8;
  localparam int SMALL_RB1 = 4;

  // Commit and stall bounds in core cycles
  localparam int COMMIT_BOUND  = 2000;
  localparam int LATER_BOUND   = 10000;
  localparam int STALL_BOUND   = 2000;
  localparam int FULL_BOUND    = 50000;

  // Partition 2 out of the fusion in the sustained workload
  localparam logic [3:0] WORKLOAD_ENABLE = 4'hB;

  task automatic run_workload(logic [3:0] enable = FUSION_RESET_VALUE);
    int vectors;
    set_config(SMALL_RB0, SMALL_RB1, RHO_FIRST);
    if (enable != FUSION_RESET_VALUE) set_fusion(enable);
    load(0, 0);
    load(1, 1);
    load(69, 69);
    wait_commits();

    // Ten symbols back to back, with one update of every subband in the middle
    vectors = symbol_vectors();
    figure_window = 1;
    fork
      stream_from(cycle + 40, 10, vectors);
      begin
        wait_cycle(cycle + 3 * VECTOR_CYCLES * vectors);
        queue_subband(0, 100);
        queue_subband(1, 101);
        queue_subband(69, 102);
        link_wait();
        wait_commits();
      end
    join
    drain();
    figure_window = 0;
    check_counters();

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE vector_cycles %0.3f",
             figure_vectors > 1 ? real'(figure_last - figure_first) / (figure_vectors - 1) : 0.0);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (figure_vectors < 10 * vectors) fail($sformatf("only %0d vectors out", figure_vectors));
    if (enable_vectors[enable] < 10 * vectors)
      fail($sformatf("only %0d vectors out at FUSION 0x%0h", enable_vectors[enable], enable));
  endtask

  task automatic run_full_update();
    int start;
    int deadline;
    int     vectors;
    logic [31:0] count;

    // Initial load of all subbands with the stream idle
    start = cycle;
    for (int s = 0; s < SUBBANDS; s++) queue_subband(s, s);
    link_wait();
    wait_commits();
    note($sformatf("initial load of %0d subbands committed %0d cycles after its first beat",
                   SUBBANDS, cycle - start));

    // Update at full link rate while a whole symbol streams back to back
    reg_write_word(REG_RHO, {16'd0, RHO_SECOND});
    wait_config();
    vectors = symbol_vectors();
    wait_cycle(cycle + 10);
    start = cycle + 2;
    for (int s = 0; s < SUBBANDS; s++) queue_subband(s, (s + 1) % SUBBANDS);
    fork
      stream_from(start + 1500, 1, vectors);
      begin
        wait_cycle(start + 50000 - 400);
        reg_read_word(REG_COMMITS, count);
        if (count[15:0] != 16'(2 * SUBBANDS))
          fail($sformatf("COMMITS %0d by cycle %0d of the update, expected %0d", count[15:0],
                         cycle - start, 2 * SUBBANDS));
        wait_cycle(start + 50000);
        for (int s = 0; s < SUBBANDS; s++) required[s] = 2;
      end
    join
    deadline = start + 50000;
    stream_wait();
    drain();

    // A subband seen only before the deadline is looked at once more.
    for (int pass = 0; pass < 2; pass++) begin
      int open;
      open = 0;
      for (int s = 0; s < SUBBANDS; s++) if (shown[s] < 2) open++;
      if (open == 0) break;
      note($sformatf("%0d subbands not yet seen after the deadline; streaming again", open));
      stream_from(cycle + 10, 1, vectors);
      drain();
    end
    for (int s = 0; s < SUBBANDS; s++)
      if (shown[s] < 2) fail($sformatf("subband %0d never showed the update", s));
    check_counters();
  endtask

  // Subbands of the streaming run: RB0 16 and RB1 8
  localparam int SWEEP_RB0 = 16;
  localparam int SWEEP_RB1 = 8;
  localparam int SWEEP_VECTORS = RB_SUBCARRIERS * (SWEEP_RB0 + SWEEP_RB1);
  int sweep_subband [6] = '{0, 1, 2, 3, 69, 70};

  int next_channel;

  // Sends one update per subband run so that it is ready offset cycles
  // from the first word of the subband's first vector in that symbol.
  typedef struct {
    int subband;
    int version;
    int serial;
  } sweep_point_t;

  sweep_point_t sweep_points [$];

  task automatic sweep(int stream_start, int first_serial_of_stream, int first_symbol,
                       int symbols, int offsets[$], int delay);
    int n;
    int target;
    int run;
    n = 0;
    for (int j = first_symbol; j < first_symbol + symbols; j++)
      for (int i = 0; i < 6; i++) begin
        if (n >= offsets.size()) return;
        run = SWEEP_VECTORS * j + SUBBAND_SUBCARRIERS * i;
        target = stream_start + VECTOR_CYCLES * run + offsets[n] - delay - (SUBBAND_BEATS - 1);
        link_wait();
        if (cycle >= target - 1) note($sformatf("sweep point %0d late by %0d cycles", n,
                                                cycle - target + 2));
        wait_cycle(target - 1);
        sweep_points.push_back('{subband: sweep_subband[i],
                                 version: newest(sweep_subband[i]) + 1,
                                 serial: first_serial_of_stream + run});
        queue_subband(sweep_subband[i], next_channel);
        next_channel++;
        n++;
      end
  endtask

  // Where each update first showed: in the run it was timed for, held back
  // by that run to the next symbol's, or never, as a later one overtook it
  function automatic void sweep_report(string pass);
    int count [4];
    count = '{0, 0, 0, 0};
    foreach (sweep_points[k]) begin
      int first;
      first = first_serial[sweep_points[k].subband][sweep_points[k].version];
      if (first == sweep_points[k].serial) count[0]++;
      else if (first == sweep_points[k].serial + SWEEP_VECTORS) count[1]++;
      else if (first < 0) count[2]++;
      else count[3]++;
    end
    note($sformatf("%s: updates first shown in their run %0d, a symbol later %0d, %s %0d, %s %0d",
                   pass, count[0], count[1], "never", count[2], "elsewhere", count[3]));
    sweep_points.delete();
  endfunction

  task automatic run_streaming_update();
    int seen;
    int last_old;
    int upper;
    int lower;
    int start;
    int delay;
    int offsets[$];

    set_config(SWEEP_RB0, SWEEP_RB1, RHO_FIRST);

    // Time from the last beat to the first vector that can show a new
    // filter, measured three times with probes 48 cycles apart
    upper = 32'h7fff_ffff;
    lower = 0;
    for (int pass = 0; pass < 3; pass++) begin
      load(0, 10 + pass);
      start = last_beat_cycle;
      probe_until_new(start + 200 + 16 * pass, 48, seen, last_old);
      if (seen >= 0 && seen - start < upper) upper = seen - start;
      if (last_old - start > lower) lower = last_old - start;
    end
    delay = upper < 6000 ? int'(upper) : 1200;
    note($sformatf("a new filter shows %0d to %0d cycles after the last beat", lower, upper));

    // Pass 1: first commits near the critical point, then the sweep of
    // later updates across the boundary of every subband's run
    core_reset_pulse();
    next_channel = 20;
    start = cycle + delay + 400;
    offsets = {-2 * VECTOR_CYCLES, -3 * VECTOR_CYCLES / 2, -VECTOR_CYCLES - 4, -VECTOR_CYCLES,
               -VECTOR_CYCLES / 2, 0};
    for (int k = -5 * VECTOR_CYCLES / 2; k < VECTOR_CYCLES / 2; k += VECTOR_CYCLES / 8)
      offsets.push_back(k);
    fork
      stream_from(start, 6, SWEEP_VECTORS);
      sweep(start, vector_serial, 0, 5, offsets, delay);
    join
    stream_wait();
    drain();
    wait_commits();
    sweep_report("first pass");

    // Pass 2: first commits at the other phases, then repeated updates of
    // one subband while it streams
    core_reset_pulse();
    start = cycle + delay + 400;
    offsets = {-VECTOR_CYCLES - 8, -VECTOR_CYCLES - 6, -VECTOR_CYCLES - 3, -VECTOR_CYCLES - 1,
               -VECTOR_CYCLES + 1, -VECTOR_CYCLES + 3};
    fork
      stream_from(start, 3, SWEEP_VECTORS);
      begin
        sweep(start, vector_serial, 0, 1, offsets, delay);
        wait_cycle(start + VECTOR_CYCLES * SWEEP_VECTORS + 200);
        for (int k = 0; k < 6; k++) queue_subband(1, next_channel + k);
        next_channel += 6;
        link_wait();
        wait_commits();
      end
    join
    stream_wait();
    drain();
    sweep_report("second pass");

    // Every subband shows its newest filter
    for (int s = 0; s < 6; s++) require_newest(sweep_subband[s]);
    stream_from(cycle + 10, 1, SWEEP_VECTORS);
    drain();
    check_counters();
  endtask

  // Subband 0 alone on the carrier, and the copies of it sent at full rate
  localparam int COPY_RB0    = 4;
  localparam int COPIES      = 12;
  localparam int COPY_STALLS = 1000;
  localparam int COPY_BOUND  = 20000;

  task automatic run_link_rate();
    int start;
    int offered;
    int vectors;
    int first_copy;
    bit met;
    logic [31:0] count;

    set_config(SMALL_RB0, SMALL_RB1, RHO_FIRST);
    vectors = symbol_vectors();

    // Five subbands from idle take the five free slots without a stall.
    full_rate_required = 1;
    queue_subband(0, 20);
    queue_subband(1, 21);
    queue_subband(69, 22);
    queue_subband(2, 23);
    queue_subband(70, 24);
    link_wait();
    full_rate_required = 0;
    wait_commits();

    // One subband alone commits within 2,000 cycles of its last beat.
    repeat (3000) @(posedge clk);
    load(1, 25);
    start = last_beat_cycle;
    wait_cycle(start + COMMIT_BOUND);
    reg_read_word(REG_COMMITS, count);
    if (count[15:0] != 16'(expect_commits))
      fail($sformatf("COMMITS %0d 2,000 cycles after a lone subband, expected %0d",
                     count[15:0], expect_commits));
    require_newest(1);
    stream_from(cycle + 10, 2, vectors);
    stream_wait();
    drain();

    // Bursts at full rate while samples stream
    fork
      stream_from(cycle + 10, 6, vectors);
      begin
        for (int k = 0; k < 24; k++)
          queue_subband(k % 3 == 0 ? 0 : k % 3 == 1 ? 1 : 69, 30 + k);
        link_wait();
        for (int k = 0; k < 6; k++)
          queue_subband(k % 3 == 0 ? 0 : k % 3 == 1 ? 1 : 69, 60 + k, 3);
        link_wait();
        wait_commits();
      end
    join
    stream_wait();
    drain();
    stream_from(cycle + 10, 1, vectors);
    drain();

    // Subband 0 streamed back to back from here on
    set_config(COPY_RB0, 0, RHO_FIRST);
    vectors = symbol_vectors();
    streaming = 1;
    fork
      begin
        wait_cycle(cycle + 10);
        stream_while(vectors);
      end
      begin
        // One copy of subband 0, then subbands 69 to 71, one at a time
        load(0, 66);
        commits_within(last_beat_cycle, COMMIT_BOUND, expect_commits,
                       "subband 0 while it streams", "its last beat", met);
        if (met) require_newest(0);
        for (int k = 0; k < 3; k++) begin
          load(69 + k, 67 + k);
          commits_within(last_beat_cycle, COMMIT_BOUND, expect_commits,
                         $sformatf("subband %0d while subband 0 streams", 69 + k),
                         "its last beat", met);
        end

        // Copies of subband 0 come faster than the solver finishes them,
        // so the staging slots and both commit buffers fill. The link must
        // then stall rather than take a beat that is lost, and resume as
        // the copies commit.
        first_copy = newest(0) + 1;
        start = link_stalls;
        offered = cycle;
        for (int k = 0; k < COPIES; k++) queue_subband(0, 70 + k);
        while (cycle - offered < COPY_BOUND && (link_queue.size() > 0 || link_presenting))
          @(posedge clk);
        if (link_queue.size() > 0 || link_presenting)
          fail($sformatf("%0d beats of the copies of subband 0 not taken after %0d cycles",
                         link_queue.size() + 1, COPY_BOUND));
        else
          note($sformatf("%0d copies of subband 0 taken in %0d cycles, est_ready low on %0d",
                         COPIES, cycle - offered, link_stalls - start));
        if (link_stalls - start < COPY_STALLS)
          fail($sformatf("est_ready low for only %0d cycles with %0d copies of subband 0 sent",
                         link_stalls - start, COPIES));
        wait_commits();
        wait_cycle(cycle + 4 * VECTOR_CYCLES);
        streaming = 0;
      end
    join
    stream_wait();
    drain();

    // Every copy shows, and the scoreboard lets no copy follow a later one.
    for (int v = first_copy; v <= newest(0); v++)
      if (first_serial[0][v] < 0)
        fail($sformatf("copy %0d of subband 0 never showed", v - first_copy + 1));
    stream_from(cycle + 10, 1, vectors);
    drain();
    check_counters();
  endtask

  task automatic run_reset_mid();
    int start;
    int vectors;
    int pool;
    logic [31:0] value;

    set_config(SMALL_RB0, SMALL_RB1, RHO_SECOND);
    vectors = symbol_vectors();
    load(0, 40);
    load(1, 41);
    load(69, 42);
    wait_commits();

    // Reset after word 6 of a vector and beat 70 of a subband
    start = cycle + 100;
    stream_from(start, 4, vectors);
    wait_cycle(start + VECTOR_CYCLES * 30 + 6 - 70 - 1);
    queue_subband(1, 43);
    wait_cycle(start + VECTOR_CYCLES * 30 + 6);
    #(period_ns * 0.2);
    if (open_beats != 71 || vector_words != 7)
      fail($sformatf("bench: reset at beat %0d and word %0d", open_beats, vector_words));
    pool = vector_pool;
    stream_queue.delete();
    core_reset_assert(1);

    // Register domain while the core is in reset
    do reg_read_word(REG_STATUS, value);
    while (value[1] !== 1'b1 && reg_cycle < 100000);
    if (value[2:1] !== 2'b01 || value[31:3] !== '0)
      fail($sformatf("STATUS 0x%08h in core reset", value));
    reg_expect(REG_COMMITS, 0, "COMMITS in core reset");
    reg_expect(REG_RHO, {16'd0, RHO_SECOND}, "RHO in core reset");

    // The last word of the vector in the first cycle out and a flag in the
    // second, both before the core leaves reset, then words without a flag
    // and the rest of the subband without a first beat
    wait_cycle(cycle + 200);
    @(posedge clk);
    queue_words(pool, 7, 7, 0);
    queue_vector(1);
    queue_vector(0);
    queue_vector(0);
    core_reset_release();
    core_wait_ready();
    link_wait();
    wait_cycle(cycle + 20);
    stream_from(cycle + 10, 2, vectors);
    load(1, 44);
    load(69, 45);
    stream_wait();
    drain();
    wait_commits();
    stream_from(cycle + 10, 1, vectors);
    drain();

    // Reset at a partition boundary and word 1, a flag in the first cycle out
    start = cycle + 300;
    stream_from(start, 2, vectors);
    wait_cycle(start + VECTOR_CYCLES * 60 + 1 - 32 - 1);
    queue_subband(0, 46);
    wait_cycle(start + VECTOR_CYCLES * 60 + 1);
    #(period_ns * 0.2);
    if (open_beats != 33 || vector_words != 2)
      fail($sformatf("bench: reset at beat %0d and word %0d", open_beats, vector_words));
    stream_queue.delete();
    core_reset_assert(1);
    link_flush();
    wait_cycle(cycle + 200);
    @(posedge clk);
    queue_vector(1);
    queue_vector(0);
    core_reset_release();
    core_wait_ready();
    wait_cycle(cycle + 20);
    load(0, 47);
    load(69, 48);
    wait_commits();
    stream_from(cycle + 10, 2, vectors);
    drain();

    // rst_n while subband 0 is in the solver. Every subband is empty after
    // the release, and subband 0 loaded again is solved from its new beats.
    load(0, 49);
    wait_cycle(last_beat_cycle + 150);
    core_reset_pulse();
    stream_from(cycle + 10, 1, vectors);
    drain();
    load(0, 58);
    load(1, 59);
    wait_commits();
    stream_from(cycle + 10, 1, vectors);
    drain();

    // Words dropped after a reset need not be counted in FRAMING or LINK.
    framing_known = 0;
    link_known = 0;
    check_counters();
  endtask

  task automatic run_overrun();
    int vectors;
    int spacing [$];
    int produced;
    int k;
    int d;

    set_config(SMALL_RB0, SMALL_RB1, RHO_FIRST);
    vectors = symbol_vectors();
    load(0, 80);
    load(1, 81);
    load(69, 82);
    wait_commits();

    // A vector is eight words, so two complete at least eight cycles apart;
    // below 128/L is reachable only with fewer than sixteen lanes. Each short
    // spacing is followed by a full one, so that the vector after an overrun
    // is on time whether or not the dropped vector counts.
    spacing = {VECTOR_CYCLES, 8, VECTOR_CYCLES, VECTOR_CYCLES - 1, VECTOR_CYCLES + 1, 12,
               VECTOR_CYCLES, 2 * VECTOR_CYCLES, 9, VECTOR_CYCLES, 10, VECTOR_CYCLES + 3};
    wait_cycle(cycle + 10);
    k = 0;
    for (int sym = 0; sym < 3; sym++)
      for (int v = 0; v < vectors; v++)
        if (v % 17 == 5) begin
          // eight words spread over fifteen cycles
          queue_idle(VECTOR_CYCLES);
          queue_words(next_pool(), 0, VECTOR_WORDS - 1, v == 0, 1);
          queue_idle(VECTOR_CYCLES);
        end else begin
          d = spacing[k % spacing.size()];
          k++;
          queue_idle(d > 8 ? d - 8 : 0);
          queue_vector(v == 0);
        end
    stream_wait();
    drain();

    produced = expect_overrun;
    note($sformatf("%0d overruns produced at %0d lanes", produced, LANES));
    if (VECTOR_CYCLES > 8 && produced == 0) fail("bench: no overrun produced");
    check_counters();
  endtask

  // A counter read crosses in about 120 ns, which 25 steps of 7 core cycles
  // (5 ns) span.
  localparam int READ_RESET_STEPS  = 25;
  localparam int READ_RESET_STRIDE = 7;

  // FUSION keeps partition 3 out of the fusion through both resets. In the
  // last part the host writes it again in the first register cycle after
  // rst_reg_n, and each try places the reset WINDOW_STEP cycles later
  // against the last beat of one update, so that the weights of some update
  // start while the reset values hold the core.
  localparam logic [3:0] RESET_ENABLE = 4'h7;
  localparam int WINDOW_TRIES = 10;
  localparam int WINDOW_FIRST = 440;
  localparam int WINDOW_STEP  = 60;

  task automatic run_reset_alone();
    int start;
    int vectors;
    int all_four;
    int three;
    int tried [WINDOW_TRIES][2];
    logic [31:0] value;
    logic [31:0] last_old;

    set_config(SMALL_RB0, SMALL_RB1, RHO_SECOND);
    set_fusion(RESET_ENABLE);
    vectors = symbol_vectors();
    load(0, 50);
    load(1, 51);
    load(69, 52);
    wait_commits();

    // rst_reg_n alone, with samples streaming and an update during it
    start = cycle + 20;
    stream_from(start, 3, vectors);
    wait_cycle(start + VECTOR_CYCLES * 20);
    reg_reset_assert();
    wait_cycle(cycle + 50);
    load(0, 53);
    fork
      begin
        // held through the reset, so it is served in the first cycle after
        @(negedge clk_reg);
        reg_req = 1;
        reg_write = 0;
        reg_address = REG_RHO;
        repeat (5) @(posedge clk_reg);
        if (reg_ack) fail("reg_ack high in register reset");
      end
    join
    reg_reset_release();
    fork
      begin
        int edges;
        edges = 0;
        do begin
          @(posedge clk_reg);
          edges++;
        end while (!reg_ack && edges < 400);
        if (reg_read_data !== {16'd0, RHO_RESET})
          fail($sformatf("RHO 0x%08h in the first cycle after rst_reg_n", reg_read_data));
        @(negedge clk_reg);
        reg_req = 0;
        while (reg_ack) @(posedge clk_reg);
      end
      begin
        // a first beat in the first core cycles, still at the old rho
        @(posedge clk);
        queue_subband(1, 54);
        @(posedge clk);
        @(negedge clk);
        if (open_beats != 1 || first_beat_cycle != cycle)
          fail("the first beat after rst_reg_n was not taken at once");
      end
    join
    link_wait();
    wait_config();
    reg_expect(REG_CARRIER, 32'h0111_0111, "CARRIER after rst_reg_n");
    reg_expect(FUSION_ADDRESS, 32'(FUSION_RESET_VALUE), "FUSION after rst_reg_n");
    wait_commits();
    stream_wait();
    drain();

    // The reset values act at the next flag: vectors 96 on are subband 2.
    load(2, 140);
    wait_commits();
    stream_from(cycle + 10, 1, vectors);
    drain();

    // rst_n alone, with a read waiting on a core counter as it falls
    set_config(SMALL_RB0, SMALL_RB1, RHO_SECOND);
    set_fusion(RESET_ENABLE);
    reg_read_word(REG_COMMITS, last_old);
    start = cycle + 20;
    stream_from(start, 3, vectors);
    wait_cycle(start + VECTOR_CYCLES * 70 + 3);
    fork
      reg_access(0, REG_COMMITS, '0, value);
      begin
        repeat (2) @(posedge clk_reg);
        stream_queue.delete();
        link_flush();
        core_reset_assert();
      end
    join
    if (value !== last_old && value !== 0)
      fail($sformatf("COMMITS 0x%08h read across rst_n, expected 0x%08h or 0", value, last_old));
    do reg_read_word(REG_STATUS, value);
    while (value[1] !== 1'b1 && reg_cycle < 100000);
    reg_expect(REG_COMMITS, 0, "COMMITS in core reset");
    reg_expect(REG_OVERRUN, 0, "OVERRUN in core reset");
    reg_expect(REG_RHO, {16'd0, RHO_SECOND}, "RHO in core reset");
    reg_expect(REG_CARRIER, carrier_word(SMALL_RB0, SMALL_RB1), "CARRIER in core reset");
    reg_expect(FUSION_ADDRESS, 32'(RESET_ENABLE), "FUSION in core reset");

    // A flag, a first beat and a register read in the first cycle out
    wait_cycle(cycle + 20);
    @(posedge clk);
    queue_vector(1);
    queue_vector(0);
    queue_subband(0, 55);
    core_reset_release();
    fork
      reg_access(0, REG_RHO, '0, value, 1);
    join
    if (value !== {16'd0, RHO_SECOND})
      fail($sformatf("RHO 0x%08h in the first cycle after rst_n", value));
    core_wait_ready();
    link_wait();
    load(69, 56);
    wait_commits();
    stream_from(cycle + 10, 2, vectors);
    drain();
    framing_known = 0;
    link_known = 0;
    check_counters();

    // A counter read met by rst_n at every point of its crossing, in steps
    // of 5 ns, must not hold up the next one.
    for (int step = 0; step < READ_RESET_STEPS; step++) begin
      last_old = 32'(expect_commits);
      fork
        reg_access(0, REG_COMMITS, '0, value);
        begin
          wait (reg_req);
          wait_cycle(cycle + READ_RESET_STRIDE * step);
          core_reset_assert();
        end
      join
      if (value !== last_old && value !== 0)
        fail($sformatf("COMMITS 0x%08h read across rst_n at step %0d, expected 0x%08h or 0",
                       value, step, last_old));
      wait_cycle(cycle + 200);
      core_reset_release();
      core_wait_ready();
      reg_expect(REG_COMMITS, 0, $sformatf("COMMITS after a read met rst_n at step %0d", step));
    end

    // rst_reg_n while a partition is out, FUSION written in the first cycle
    set_config(SMALL_RB0, SMALL_RB1, RHO_SECOND);
    set_fusion(RESET_ENABLE);
    load(0, 60);
    load(1, 61);
    load(69, 62);
    wait_commits();
    for (int t = 0; t < WINDOW_TRIES; t++) begin
      tried[t][0] = t % 3 == 0 ? 0 : t % 3 == 1 ? 1 : 69;
      start = cycle + 20;
      fork
        stream_from(start, 1, vectors);
        begin
          wait_cycle(start + 10);
          load(tried[t][0], 63 + t);
          tried[t][1] = newest(tried[t][0]);
          wait_cycle(last_beat_cycle + WINDOW_FIRST + WINDOW_STEP * t);
          reg_reset_assert();
          repeat (4) @(posedge clk_reg);
          reg_reset_release();
          write_fusion(RESET_ENABLE, 1);
          reg_write_word(REG_CARRIER, carrier_word(SMALL_RB0, SMALL_RB1));
          reg_write_word(REG_RHO, {16'd0, RHO_SECOND});
          wait_config();
          reg_expect(FUSION_ADDRESS, 32'(RESET_ENABLE), "FUSION written in the first cycle");
          wait_commits();
        end
      join
      stream_wait();
      drain();
    end
    stream_from(cycle + 10, 1, vectors);
    drain();

    // The window must have been met, and missed on either side.
    all_four = 0;
    three = 0;
    for (int t = 0; t < WINDOW_TRIES; t++) begin
      logic [ENABLES-1:0] mask;
      mask = choices[tried[t][0]][tried[t][1]];
      if (first_serial[tried[t][0]][tried[t][1]] < 0)
        fail($sformatf("subband %0d never showed the update of try %0d", tried[t][0], t));
      else if (mask == (ENABLES'(1) << FUSION_RESET_VALUE)) all_four++;
      else if (mask == (ENABLES'(1) << RESET_ENABLE)) three++;
    end
    note($sformatf("after rst_reg_n %0d of %0d updates used 0xF and %0d used 0x%0h", all_four,
                   WINDOW_TRIES, three, RESET_ENABLE));
    if (all_four == 0 || three == 0)
      fail("bench: the tries did not span the window of the reset values");

    // A read of FUSION in the first cycle after rst_reg_n
    reg_reset_assert();
    repeat (4) @(posedge clk_reg);
    reg_reset_release();
    reg_access(0, FUSION_ADDRESS, '0, value, 1);
    if (value !== 32'(FUSION_RESET_VALUE))
      fail($sformatf("FUSION 0x%08h in the first cycle after rst_reg_n", value));
  endtask

  task automatic run_registers();
    int vectors;
    int start;
    logic [31:0] value;
    int cases [8][3];

    // Reset values
    reg_expect(REG_IDENTITY, IDENTITY_EXPECTED, "IDENTITY");
    reg_expect(REG_RHO, {16'd0, RHO_RESET}, "RHO reset value");
    reg_expect(REG_CARRIER, 32'h0111_0111, "CARRIER reset value");
    reg_expect(REG_STATUS, 32'h4, "STATUS");
    reg_expect(REG_OVERRUN, 0, "OVERRUN reset value");
    reg_expect(REG_EXCESS, 0, "FRAMING reset value");
    reg_expect(REG_LINK, 0, "LINK reset value");
    reg_expect(REG_COMMITS, 0, "COMMITS reset value");
    reg_expect(FUSION_ADDRESS, 32'(FUSION_RESET_VALUE), "FUSION reset value");
    for (int a = 9; a < 64; a += 5) reg_expect(6'(a), 0, "unmapped address");

    // Read after write and clamping
    reg_write_word(REG_RHO, 32'hFFFF_1234);
    reg_expect(REG_RHO, 32'h0000_1234, "RHO after write");
    reg_write_word(REG_RHO, 32'h0000_0001);
    reg_write_word(REG_RHO, 32'h0000_FFFF);
    reg_expect(REG_RHO, 32'h0000_FFFF, "RHO after two writes");
    cases = '{'{0, 0, 32'h0000_0001}, '{273, 273, 32'h0111_0111}, '{274, 300, 32'h0111_0111},
              '{511, 511, 32'h0111_0111}, '{1, 1, 32'h0001_0001}, '{12, 0, 32'h0000_000C},
              '{272, 274, 32'h0111_0110}, '{300, 1, 32'h0001_0111}};
    foreach (cases[i]) begin
      reg_write_word(REG_CARRIER, carrier_word(cases[i][0], cases[i][1]) | 32'hFE00_FE00);
      reg_expect(REG_CARRIER, cases[i][2], $sformatf("CARRIER %0d %0d", cases[i][0],
                                                     cases[i][1]));
    end
    for (int e = 0; e < ENABLES; e++) begin
      write_fusion(4'(e));
      reg_expect(FUSION_ADDRESS, e, $sformatf("FUSION after writing 0x%0h", e));
    end
    reg_expect(REG_RHO, 32'h0000_FFFF, "RHO after FUSION writes");
    reg_expect(REG_CARRIER, 32'h0001_0111, "CARRIER after FUSION writes");
    reg_write_word(FUSION_ADDRESS, 32'h5);

    // Read-only and unmapped addresses keep their values.
    reg_write_word(REG_IDENTITY, 32'h0);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_OVERRUN, 32'hFFFF);
    reg_write_word(REG_EXCESS, 32'hFFFF);
    reg_write_word(REG_LINK, 32'hFFFF);
    reg_write_word(REG_COMMITS, 32'hFFFF);
    reg_write_word(6'h09, 32'hFFFF_FFFF);
    reg_write_word(6'h3F, 32'hFFFF_FFFF);
    reg_expect(REG_IDENTITY, IDENTITY_EXPECTED, "IDENTITY after a write");
    reg_expect(FUSION_ADDRESS, 32'h5, "FUSION after writes elsewhere");
    reg_expect(REG_OVERRUN, 0, "OVERRUN after a write");
    reg_expect(REG_EXCESS, 0, "FRAMING after a write");
    reg_expect(REG_LINK, 0, "LINK after a write");
    reg_expect(REG_COMMITS, 0, "COMMITS after a write");
    reg_expect(6'h09, 0, "unmapped address after a write");
    reg_expect(6'h3F, 0, "unmapped address after a write");

    // Writes faster than the crossing merge into the last values.
    reg_write_word(REG_RHO, {16'd0, RHO_THIRD});
    reg_write_word(FUSION_ADDRESS, 32'h3);
    reg_write_word(REG_CARRIER, carrier_word(4, 8));
    reg_write_word(REG_RHO, {16'd0, RHO_SECOND});
    reg_write_word(REG_CARRIER, carrier_word(SMALL_RB0, SMALL_RB1));
    reg_write_word(FUSION_ADDRESS, 32'(FUSION_RESET_VALUE));
    wait_config();
    vectors = symbol_vectors();
    load(0, 90);
    load(1, 91);
    load(69, 92);
    load(70, 93);
    wait_commits();
    stream_from(cycle + 10, 1, vectors);
    drain();

    // A carrier change in a symbol acts at the next flag.
    start = cycle + 20;
    stream_from(start, 3, vectors);
    wait_cycle(start + VECTOR_CYCLES * 10);
    reg_write_word(REG_CARRIER, carrier_word(4, 8));
    wait_config();
    if (cycle > start + VECTOR_CYCLES * vectors - 40)
      fail("bench: carrier change crossed too late");
    stream_wait();
    drain();

    // rho is taken at the first beat: a change during a subband leaves it.
    load(0, 140);
    queue_beats(0, 141, 0, 9, 1);
    link_wait();
    reg_write_word(REG_RHO, {16'd0, RHO_HIGH});
    wait_config();
    queue_beats(0, 141, 10, SUBBAND_BEATS - 1, 0);
    queue_subband(69, 142);
    queue_subband(70, 143);
    link_wait();
    wait_commits();
    stream_from(cycle + 10, 2, SUBBAND_SUBCARRIERS * 3);
    drain();

    // RHO_HIGH on a subband loaded alone, with every staging slot free
    load(0, 144);
    wait_commits();

    // A collinear channel at a low rho takes V of the inverse to its
    // negative bound.
    reg_write_word(REG_RHO, {16'd0, RHO_LOW});
    wait_config();
    load(70, COLLINEAR);
    wait_commits();
    stream_from(cycle + 10, 1, SUBBAND_SUBCARRIERS * 3);
    drain();
    check_counters();
    reg_expect(REG_STATUS, 32'h4, "STATUS at the end");
  endtask

  task automatic run_framing();
    int vectors;
    int pool;

    set_config(SMALL_RB0, SMALL_RB1, RHO_FIRST);
    vectors = symbol_vectors();
    load(0, 110);
    load(1, 111);
    load(69, 112);
    wait_commits();

    // Start-of-symbol flags inside vectors
    wait_cycle(cycle + 10);
    for (int v = 0; v < 10; v++) queue_paced(v == 0);
    queue_words(next_pool(), 0, 3, 0);
    for (int v = 0; v < 60; v++) queue_paced(v == 0);
    queue_words(next_pool(), 0, 0, 0);
    for (int v = 0; v < 100; v++) queue_paced(v == 0);
    queue_words(next_pool(), 0, 6, 0);
    queue_symbol(vectors);

    // Excess vectors, then a short symbol
    for (int v = 0; v < vectors + 5; v++) queue_paced(v == 0);
    queue_symbol(30);
    queue_symbol(vectors);
    stream_wait();
    drain();

    // First beats inside subbands
    queue_beats(0, 113, 0, 49, 1);
    queue_subband(1, 114);
    queue_beats(69, 115, 0, 126, 1);
    queue_beats(0, 116, 0, 0, 1);
    queue_beats(0, 117, 0, 31, 1);
    queue_subband(69, 118);

    // Subband indices beyond the store
    queue_subband(138, 119);
    queue_subband(255, 120);
    queue_subband(0, 121);
    link_wait();
    wait_commits();
    stream_from(cycle + 10, 2, vectors);
    drain();
    check_counters();
  endtask

  // ===========================================================================
  // Partition enable
  // ===========================================================================

  // Carriers of 4 and 4 resource blocks hold subbands 0 and 69. Each enable
  // is set, then both subbands are loaded again while a symbol streams, and
  // that symbol still shows the enable before. The channels of each step are
  // those of the enable pairs of generate.py.
  localparam int ENABLE_RB = 4;
  localparam int ENABLE_STEPS = 16;

  logic [3:0] enable_order [ENABLE_STEPS] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h5, 4'h6,
                                              4'h9, 4'hA, 4'hC, 4'h7, 4'hB, 4'hD, 4'hE, 4'hF};
  int enable_channels [ENABLE_STEPS][2] = '{'{22, 23}, '{147, 24}, '{146, 25}, '{26, 146},
                                            '{146, 27}, '{28, 29}, '{30, 31}, '{32, 33},
                                            '{34, 35}, '{36, 37}, '{38, 39}, '{40, 41},
                                            '{42, 43}, '{44, 45}, '{145, 47}, '{48, 49}};

  task automatic run_fusion();
    int vectors;
    int lone;

    set_config(ENABLE_RB, ENABLE_RB, RHO_SECOND);
    vectors = symbol_vectors();
    load(0, 20);
    load(69, 21);
    wait_commits();

    foreach (enable_order[i]) begin
      set_fusion(enable_order[i]);
      fork
        stream_from(cycle + 10, 1, vectors);
        begin
          queue_subband(0, enable_channels[i][0]);
          queue_subband(69, enable_channels[i][1]);
          link_wait();
          wait_commits();
        end
      join
      drain();
    end
    stream_from(cycle + 10, 1, vectors);
    drain();

    // Every enable reached the outputs on a whole symbol, so FUSION 0 gave
    // I and Q of 0 and variance 0xFFFF, and each lone partition its own.
    for (int e = 0; e < ENABLES; e++)
      if (enable_vectors[e] < vectors)
        fail($sformatf("only %0d vectors out at FUSION 0x%0h", enable_vectors[e], e));
    lone = enable_vectors[1] + enable_vectors[2] + enable_vectors[4] + enable_vectors[8];
    if (single_layers != LAYERS * lone)
      fail($sformatf("%0d layers compared with a lone partition, expected %0d", single_layers,
                     LAYERS * lone));
    check_counters();
  endtask

  // A full update at full link rate while samples stream, with FUSION
  // changed when half of it is committed. Carriers of 24 and 24 resource
  // blocks show subbands 0 to 5 and 69 to 74, whose updates are placed every
  // other one around the change.
  localparam int UPDATE_RB        = 24;
  localparam int UPDATE_SHOWN     = 12;
  localparam int UPDATE_FIRST     = 56;
  localparam int UPDATE_SWITCH    = 66;
  localparam logic [3:0] UPDATE_ENABLE = 4'hD;

  function automatic int update_channel(int s);
    return 110 + (s < CARRIER_SUBBANDS ? s : s - CARRIER_SUBBANDS + 6) % UPDATE_SHOWN;
  endfunction

  task automatic run_fusion_update();
    int shown_subbands [UPDATE_SHOWN];
    int order [$];
    int others [$];
    int base;
    int start;
    int vectors;
    int old_last;
    int new_first;
    int open;
    logic [31:0] count;

    set_config(UPDATE_RB, UPDATE_RB, RHO_FIRST);
    vectors = symbol_vectors();
    foreach (shown_subbands[i])
      shown_subbands[i] = i < UPDATE_SHOWN / 2 ? i : CARRIER_SUBBANDS + i - UPDATE_SHOWN / 2;
    foreach (shown_subbands[i]) queue_subband(shown_subbands[i], shown_subbands[i]);
    link_wait();
    wait_commits();
    base = expect_commits;

    // Link order of the update
    for (int s = 0; s < SUBBANDS; s++)
      if (!(s < UPDATE_SHOWN / 2 || (s >= CARRIER_SUBBANDS && s < CARRIER_SUBBANDS + UPDATE_SHOWN / 2)))
        others.push_back(s);
    for (int k = 0; k < SUBBANDS; k++)
      if (k >= UPDATE_FIRST && k < UPDATE_FIRST + 2 * UPDATE_SHOWN && (k - UPDATE_FIRST) % 2 == 0)
        order.push_back(shown_subbands[(k - UPDATE_FIRST) / 2]);
      else
        order.push_back(others.pop_front());

    wait_cycle(cycle + 10);
    start = cycle + 2;
    foreach (order[k]) queue_subband(order[k], update_channel(order[k]));
    fork
      stream_from(start + 10, 6, vectors);
      begin
        do reg_read_word(REG_COMMITS, count);
        while (count[15:0] < 16'(base + UPDATE_SWITCH) && cycle - start < 50000);
        if (count[15:0] > 16'(base + UPDATE_SWITCH + 4))
          fail($sformatf("bench: FUSION written after %0d commits of the update",
                         count[15:0] - base));
        write_fusion(UPDATE_ENABLE);
        open = open_updates.size();
        wait_config();
        note($sformatf("FUSION 0x%0h reached the core %0d cycles into the update, %0d updates %s",
                       UPDATE_ENABLE, cycle - start, open, "open to either enable"));
        wait_cycle(start + 50000 - 400);
        reg_read_word(REG_COMMITS, count);
        if (count[15:0] != 16'(base + SUBBANDS))
          fail($sformatf("COMMITS %0d by cycle %0d of the update, expected %0d", count[15:0],
                         cycle - start, base + SUBBANDS));
        wait_cycle(start + 50000);
        foreach (shown_subbands[i]) required[shown_subbands[i]] = 2;
      end
    join
    stream_wait();
    drain();
    stream_from(cycle + 10, 1, vectors);
    drain();

    // In link order the shown updates use 0xF up to one point and the new
    // enable after it, and the point lies among them.
    old_last = -1;
    new_first = -1;
    for (int i = 0; i < UPDATE_SHOWN; i++) begin
      int s;
      logic [ENABLES-1:0] mask;
      s = shown_subbands[i];
      mask = choices[s][2];
      if (shown[s] != 2 || first_serial[s][2] < 0)
        fail($sformatf("subband %0d never showed its update", s));
      else if (mask == (ENABLES'(1) << FUSION_RESET_VALUE)) begin
        old_last = i;
        if (new_first >= 0)
          fail($sformatf("subband %0d uses 0xF after an earlier update used 0x%0h", s,
                         UPDATE_ENABLE));
      end else if (mask == (ENABLES'(1) << UPDATE_ENABLE)) begin
        if (new_first < 0) new_first = i;
      end else begin
        fail($sformatf("subband %0d: its update agrees with FUSION %s", s, enable_list(mask)));
      end
    end
    note($sformatf("shown updates at 0xF up to number %0d, at 0x%0h from number %0d", old_last,
                   UPDATE_ENABLE, new_first));
    if (old_last < 0 || new_first < 0)
      fail("bench: the change of FUSION did not fall among the shown updates");
    check_counters();
  endtask

  // ===========================================================================
  // Commit bounds
  // ===========================================================================

  // Stream stopped inside vector 7
  localparam int HELD_WHOLE    = 7;
  localparam int HELD_WORDS    = 4;

  task automatic held_update(int subband, int channel, int vectors);
    int pool;
    bit met;

    wait_cycle(cycle + 10);
    for (int v = 0; v < HELD_WHOLE; v++) queue_paced(v == 0);
    pool = next_pool();
    queue_words(pool, 0, HELD_WORDS - 1, 0);
    stream_wait();
    if (symbol_vector != HELD_WHOLE || vector_words != HELD_WORDS)
      fail($sformatf("bench: stream stopped at vector %0d word %0d", symbol_vector, vector_words));
    while (pending.size() > 0 || u_checker.in_vector) @(posedge clk);

    load(subband, channel);
    commits_within(last_beat_cycle, COMMIT_BOUND, expect_commits,
                   $sformatf("subband %0d with half a vector taken", subband), "its last beat", met);

    // Half vector and later ones at the update
    if (met) begin
      require_newest(subband);
      if (subband_of(symbol_vector, symbol_config) == subband) vector_min = newest(subband);
    end
    queue_words(pool, HELD_WORDS, VECTOR_WORDS - 1, 0);
    queue_idle(VECTOR_CYCLES);
    for (int v = HELD_WHOLE + 1; v < vectors; v++) queue_paced(0);
    stream_wait();
    drain();
  endtask

  task automatic run_held_vector();
    int vectors;
    set_config(SMALL_RB0, SMALL_RB1, RHO_FIRST);
    vectors = symbol_vectors();
    load(0, 0);
    load(1, 1);
    load(69, 69);
    wait_commits();

    held_update(0, 100, vectors);
    held_update(69, 102, vectors);
    check_counters();
  endtask

  // Subband 0 in every vector
  localparam int SINGLE_RB0   = 3;
  localparam int SINGLE_START = 200;
  int single_later [4] = '{0, 135, 136, 137};

  task automatic run_single_subband();
    int vectors;
    int start;
    bit met;

    set_config(SINGLE_RB0, 0, RHO_FIRST);
    vectors = symbol_vectors();
    load(0, 0);
    wait_commits();

    streaming = 1;
    stall_bound = STALL_BOUND;
    start = cycle + 10;
    fork
      begin
        wait_cycle(start - 1);
        stream_while(vectors);
      end
      begin
        wait_cycle(start + SINGLE_START);
        load(0, 100);
        commits_within(last_beat_cycle, COMMIT_BOUND, expect_commits,
                       "subband 0 while it streams", "its last beat", met);
        if (met) require_newest(0);

        foreach (single_later[k]) queue_subband(single_later[k], 101 + k);
        link_wait();
        commits_within(last_beat_cycle, LATER_BOUND, expect_commits,
                       "subbands 0, 135, 136 and 137 while subband 0 streams", "the last beat", met);
        if (met) require_newest(0);
        wait_cycle(cycle + VECTOR_CYCLES * vectors);
        streaming = 0;
      end
    join
    stream_wait();
    drain();
    stall_bound = 0;

    // Leftovers once the stream stops
    wait_commits();
    stream_from(cycle + 10, 1, vectors);
    drain();
    if (switches[0] != newest(0))
      fail($sformatf("subband 0 changed filters %0d times for %0d commits", switches[0],
                     newest(0)));
    check_counters();
  endtask

  // Update start within the symbol
  localparam int FULL_LEAD_VECTORS = 64;
  localparam int FULL_LEAD_CYCLES  = 200;

  task automatic run_full_stream();
    int vectors;
    int start;
    int first;
    bit met;

    reg_write_word(REG_CARRIER, carrier_word(CARRIER_MAX_RB, CARRIER_MAX_RB));
    write_fusion(FUSION_RESET_VALUE);
    reg_write_word(REG_RHO, {16'd0, RHO_FIRST});
    wait_config();
    vectors = symbol_vectors();

    streaming = 1;
    start = cycle + 10;
    fork
      begin
        wait_cycle(start - 1);
        stream_while(vectors);
      end
      begin
        wait_cycle(start + FULL_LEAD_VECTORS * VECTOR_CYCLES + FULL_LEAD_CYCLES - 1);
        for (int s = 0; s < SUBBANDS; s++) queue_subband(s, s);
        for (int s = 0; s < SUBBANDS; s++) queue_subband(s, (s + 1) % SUBBANDS);
        while (open_beats == 0) @(posedge clk);
        first = first_beat_cycle;
        commits_within(first, FULL_BOUND, SUBBANDS, "full update while the stream runs",
                       "its first beat", met);
        if (met) for (int s = 0; s < SUBBANDS; s++) required[s] = 1;
        link_wait();
        wait_commits();
        streaming = 0;
      end
    join
    stream_wait();
    drain();
    check_counters();
  endtask

  // ===========================================================================
  // Reset edges
  // ===========================================================================

  // Twelve phases of the period
  localparam int EDGE_RESETS = 12;
  localparam int EDGE_VECTORS = 32;

  task automatic run_reset_edge();
    int vectors;
    int layers;

    set_config(SMALL_RB0, SMALL_RB1, RHO_FIRST);
    vectors = symbol_vectors();
    layers = 0;
    for (int k = 0; k < EDGE_RESETS; k++) begin
      wait_cycle(cycle + 10);
      for (int v = 0; v < EDGE_VECTORS; v++) queue_paced(v == 0);
      wait_cycle(cycle + 6 * VECTOR_CYCLES + k % 2);
      queue_subband(k % 2 == 0 ? 0 : 69, 20 + k);
      wait_cycle(cycle + 20 + 9 * k);
      @(posedge clk);
      #(period_ns * (2 * k + 1) / (2 * EDGE_RESETS));
      if (!est_valid || open_beats == 0) fail("bench: no beat offered as rst_n falls");
      if (u_checker.in_vector || pending.size() > 0) layers++;
      stream_queue.delete();
      core_reset_assert(1);
      link_flush();
      wait_cycle(cycle + 200);
      core_reset_release();
      core_wait_ready();
    end
    note($sformatf("%0d resets, %0d of them with a vector leaving", EDGE_RESETS, layers));
    if (layers < EDGE_RESETS / 2) fail("bench: too few resets met a vector leaving");

    load(0, 40);
    load(69, 41);
    wait_commits();
    stream_from(cycle + 10, 1, vectors);
    drain();
    framing_known = 0;
    link_known = 0;
    check_counters();
  endtask

  // ===========================================================================
  // Counter read met by rst_n
  // ===========================================================================

  // rst_n falls at twelve points spread evenly over the window from reg_req
  // to reg_ack of a COMMITS read, with 1 to 3 subbands committed since the
  // last reset.
  localparam int COUNTER_READS = 12;
  int counter_subbands [3] = '{0, 1, 69};

  task automatic run_counter_reset();
    logic [31:0] value;
    logic [31:0] count;
    int          request_cycle;
    int          window;
    int          offset;
    int          before_ack;
    int          kept;

    set_config(SMALL_RB0, SMALL_RB1, RHO_FIRST);

    // Window in core cycles, taken from a read without a reset
    load(0, 0);
    wait_commits();
    fork
      reg_read_word(REG_COMMITS, value);
      begin
        wait (reg_req === 1'b1);
        request_cycle = cycle;
        wait (reg_ack === 1'b1);
        window = cycle - request_cycle;
      end
    join
    note($sformatf("reg_ack rises %0d core cycles after reg_req", window));

    before_ack = 0;
    kept = 0;
    for (int k = 0; k < COUNTER_READS; k++) begin
      for (int j = 0; j <= k % 3; j++) queue_subband(counter_subbands[j], 10 + 3 * k + j);
      link_wait();
      wait_commits();
      count = 32'(expect_commits);
      offset = window * (2 * k + 1) / (2 * COUNTER_READS);

      fork
        reg_access(0, REG_COMMITS, '0, value);
        begin
          wait (reg_req === 1'b1);
          wait_cycle(cycle + offset);
          if (!reg_ack) before_ack++;
          core_reset_assert();
        end
      join
      if (value !== count && value !== 0)
        fail($sformatf("read %0d: COMMITS 0x%08h read across rst_n, expected 0x%08h or 0", k,
                       value, count));
      if (value === count) kept++;

      wait_cycle(cycle + 200);
      core_reset_release();
      core_wait_ready();
      reg_expect(REG_COMMITS, 0, $sformatf("COMMITS after read %0d met rst_n", k));
    end
    note($sformatf("rst_n fell before reg_ack in %0d of %0d reads, and %0d returned the count",
                   before_ack, COUNTER_READS, kept));
    if (before_ack < COUNTER_READS / 2) fail("bench: the resets missed the window of the read");
    check_counters();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  string test;
  string tests [$];
  int    limit;

  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  function automatic int test_limit(string name);
    return name == "full_update" || name == "full_stream" ? 250000 : 120000;
  endfunction

  // Tallies and figures of one test
  function automatic void clear_tallies();
    latency_max    = 0;
    figure_window  = 0;
    figure_vectors = 0;
    single_layers  = 0;
    foreach (enable_vectors[e]) enable_vectors[e] = 0;
  endfunction

  // Both resets between two tests of a run, so that every test starts from
  // the state after power-on
  task automatic restart();
    reg_reset_assert();
    core_reset_assert();
    power_on();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":          run_workload();
      "full_update":       run_full_update();
      "streaming_update":  run_streaming_update();
      "link_rate":         run_link_rate();
      "reset_mid":         run_reset_mid();
      "overrun":           run_overrun();
      "reset_alone":       run_reset_alone();
      "registers":         run_registers();
      "framing":           run_framing();
      "fusion":            run_fusion();
      "fusion_update":     run_fusion_update();
      "workload_disabled": run_workload(WORKLOAD_ENABLE);
      "held_vector":       run_held_vector();
      "single_subband":    run_single_subband();
      "full_stream":       run_full_stream();
      "reset_edge":        run_reset_edge();
      "counter_reset":     run_counter_reset();
      default:             fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    smp_valid   = 0;
    smp_sos     = 0;
    smp_data    = '0;
    est_valid   = 0;
    est_first   = 0;
    est_subband = '0;
    est_data    = '0;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    run_name = test;
    split_tests(test);

    // Watchdog, in core cycles
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 0;
      foreach (tests[k]) limit += test_limit(tests[k]);
    end
    fork
      begin
        wait_cycle(limit);
        fail({$sformatf("watchdog: %0d cycles, %0d subbands received, beat %0d of the next, ",
                        limit, expect_commits, open_beats),
              $sformatf("%0d beats and %0d stream cycles queued, %0d vectors on their way",
                        link_queue.size(), stream_queue.size(), pending.size())});
        $display("BENCH FAIL %s: watchdog", test);
        $finish;
      end
    join_none

    load_cases();
    foreach (tests[k]) begin
      int first_cycle;
      int first_errors;
      if (k == 0) power_on();
      else restart();
      clear_tallies();
      first_cycle  = cycle;
      first_errors = errors;

      run_test(tests[k]);
      drain();
      note($sformatf("%s: %0d cycles, latency at most %0d, %0d errors", tests[k],
                     cycle - first_cycle, latency_max, errors - first_errors));
    end

    if (errors == 0) begin
      $display("%s: every check passed", test);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
