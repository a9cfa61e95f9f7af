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
  } config_t;

  localparam config_t CONFIG_RESET = '{rho: RHO_RESET, rb0: int'(RB_RESET), rb1: int'(RB_RESET)};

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
        add_version(open_subband, combo_of(open_channel, open_rho));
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
    end else begin
      if (core_phase == CORE_NONE && cycle > none_until) core_phase = CORE_WAKING;
      if (core_phase == CORE_WAKING && est_ready) begin
        core_phase  = CORE_VALID;
        core_config = reg_config;
        moving      = 0;
      end

      if (smp_valid) sample_word();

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
    while (reg_busy) @(posedge clk_reg);
    reg_busy = 1;
    if (!at_once) @(negedge clk_reg);

    // The core may see a write from the moment it is requested.
    if (write && rst_reg_n && (address == REG_RHO || address == REG_CARRIER)) begin
      if (address == REG_RHO) reg_config.rho = data[15:0];
      if (address == REG_CARRIER) begin
        reg_config.rb0 = clamp(int'(data[8:0]), 1, CARRIER_MAX_RB);
        reg_config.rb1 = clamp(int'(data[24:16]), 0, CARRIER_MAX_RB);
      end
      config_written();
    end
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
    core_phase  = CORE_VALID;
    core_config = reg_config;
    moving      = 0;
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
    clear_versions();
    clear_counters();
    repeat (4) @(posedge clk_reg);

    // A request in the first cycle after rst_reg_n ends is served.
    @(negedge clk_reg);
    rst_reg_n = 1;
    fork
      reg_access(0, REG_IDENTITY, '0, identity, 1);
      begin
        repeat (3) @(posedge clk_reg);
        core_reset_release();
      end
    join
    if (identity !== IDENTITY_VALUE)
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

  task automatic run_workload();
    int vectors;
    set_config(SMALL_RB0, SMALL_RB1, RHO_FIRST);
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

  localparam int HELD_RB0   = 4;
  localparam int HELD_STALL = 1000;
  bit held;

  task automatic run_link_rate();
    int start;
    int offered;
    int vectors;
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
    wait_cycle(start + 2000);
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

    // Subband 0 alone on the carrier and streamed back to back, so that no
    // copy of it can commit while the stream runs
    set_config(HELD_RB0, 0, RHO_FIRST);
    vectors = symbol_vectors();
    held = 1;
    fork
      begin
        wait_cycle(cycle + 10);
        while (held) begin
          queue_symbol(vectors);
          while (held && stream_queue.size() > VECTOR_CYCLES) @(posedge clk);
        end
      end
      begin
        // Subbands outside the stream commit through the other buffer.
        load(0, 66);
        for (int k = 0; k < 3; k++) begin
          load(69 + k, 67 + k);
          start = last_beat_cycle;
          do reg_read_word(REG_COMMITS, count);
          while (count[15:0] != 16'(expect_commits - 1) && cycle - start < 2000);
          if (count[15:0] != 16'(expect_commits - 1))
            fail($sformatf("COMMITS %0d 2,000 cycles after subband %0d, expected %0d %s",
                           count[15:0], 69 + k, expect_commits - 1,
                           "with subband 0 held back by the stream"));
        end

        // Copies of subband 0 fill both buffers and all five slots, and the
        // link must stall rather than lose a beat.
        start = link_stalls;
        offered = cycle;
        for (int k = 0; k < 8; k++) queue_subband(0, 70 + k);
        while (cycle - offered < 20000 && link_stalls - start < HELD_STALL &&
               (link_queue.size() > 0 || link_presenting))
          @(posedge clk);
        if (link_stalls - start < HELD_STALL)
          fail($sformatf("est_ready low for only %0d cycles with nine copies of subband 0 %s",
                         link_stalls - start, "held back by the stream"));
        held = 0;
      end
    join
    stream_wait();
    link_wait();
    drain();
    wait_commits();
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

  task automatic run_reset_alone();
    int start;
    int vectors;
    logic [31:0] value;
    logic [31:0] last_old;

    set_config(SMALL_RB0, SMALL_RB1, RHO_SECOND);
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
  endtask

  task automatic run_registers();
    int vectors;
    int start;
    logic [31:0] value;
    int cases [8][3];

    // Reset values
    reg_expect(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY");
    reg_expect(REG_RHO, {16'd0, RHO_RESET}, "RHO reset value");
    reg_expect(REG_CARRIER, 32'h0111_0111, "CARRIER reset value");
    reg_expect(REG_STATUS, 32'h4, "STATUS");
    reg_expect(REG_OVERRUN, 0, "OVERRUN reset value");
    reg_expect(REG_EXCESS, 0, "FRAMING reset value");
    reg_expect(REG_LINK, 0, "LINK reset value");
    reg_expect(REG_COMMITS, 0, "COMMITS reset value");
    for (int a = 8; a < 64; a += 5) reg_expect(6'(a), 0, "unmapped address");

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

    // Read-only and unmapped addresses keep their values.
    reg_write_word(REG_IDENTITY, 32'h0);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_OVERRUN, 32'hFFFF);
    reg_write_word(REG_EXCESS, 32'hFFFF);
    reg_write_word(REG_LINK, 32'hFFFF);
    reg_write_word(REG_COMMITS, 32'hFFFF);
    reg_write_word(6'h09, 32'hFFFF_FFFF);
    reg_write_word(6'h3F, 32'hFFFF_FFFF);
    reg_expect(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY after a write");
    reg_expect(REG_OVERRUN, 0, "OVERRUN after a write");
    reg_expect(REG_EXCESS, 0, "FRAMING after a write");
    reg_expect(REG_LINK, 0, "LINK after a write");
    reg_expect(REG_COMMITS, 0, "COMMITS after a write");
    reg_expect(6'h09, 0, "unmapped address after a write");
    reg_expect(6'h3F, 0, "unmapped address after a write");

    // Writes faster than the crossing merge into the last values.
    reg_write_word(REG_RHO, {16'd0, RHO_THIRD});
    reg_write_word(REG_CARRIER, carrier_word(4, 8));
    reg_write_word(REG_RHO, {16'd0, RHO_SECOND});
    reg_write_word(REG_CARRIER, carrier_word(SMALL_RB0, SMALL_RB1));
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
  // Main
  // ===========================================================================

  string  test;
  int limit;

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

    // Watchdog, in core cycles
    if (!$value$plusargs("limit=%d", limit)) limit = test == "full_update" ? 250000 : 120000;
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
    power_on();

    case (test)
      "workload":         run_workload();
      "full_update":      run_full_update();
      "streaming_update": run_streaming_update();
      "link_rate":        run_link_rate();
      "reset_mid":        run_reset_mid();
      "overrun":          run_overrun();
      "reset_alone":      run_reset_alone();
      "registers":        run_registers();
      "framing":          run_framing();
      default:            fail($sformatf("unknown test %s", test));
    endcase

    drain();
    note($sformatf("%s: %0d cycles, latency at most %0d", test, cycle, latency_max));
    if (errors == 0) begin
      $display("%s: every check passed", test);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
