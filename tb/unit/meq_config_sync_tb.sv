// -----------------------------------------------------------------------------
// meq_config_sync_tb.sv  Counter read of the configuration sync met by rst_n
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module meq_config_sync_tb;
  import meq_pkg::*;

  localparam real CORE_PERIOD_NS = 0.714;
  localparam real SLOW_PERIOD_NS = 30.0;
  localparam real REG_PERIOD_NS  = 20.0;

  // Register and core cycles a read may take, with or without a reset
  localparam int READ_LIMIT   = 40;
  localparam int ANSWER_LIMIT = 1200;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk       = 1'b0;
  logic clk_reg   = 1'b0;
  logic rst_n     = 1'b0;
  logic rst_reg_n = 1'b0;

  bit core_slow = 1'b0;

  always begin
    if (core_slow) #(SLOW_PERIOD_NS / 2.0);
    else #(CORE_PERIOD_NS / 2.0);
    clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                config_send = 1'b0;
  logic [RHO_BITS-1:0] reg_rho     = 16'h0100;
  logic [RB_BITS-1:0]  reg_rb0     = 9'd8;
  logic [RB_BITS-1:0]  reg_rb1     = 9'd4;
  logic [CLUSTERS-1:0] reg_fusion  = 4'hF;
  logic                change_pending;
  logic                core_in_reset;
  logic                core_configured;
  logic                counter_request = 1'b0;
  logic [1:0]          counter_select  = 2'd0;
  logic                counter_done;
  logic [15:0]         counter_value;
  logic                config_valid;
  logic [RHO_BITS-1:0] config_rho;
  logic [RB_BITS-1:0]  config_rb0;
  logic [RB_BITS-1:0]  config_rb1;
  logic [CLUSTERS-1:0] config_fusion;
  logic [15:0]         overrun_count = '0;
  logic [15:0]         framing_count = '0;
  logic [15:0]         link_count    = '0;
  logic [15:0]         commit_count  = '0;

  meq_config_sync dut (
    .clk_reg, .reg_reset_n(rst_reg_n), .config_send, .reg_rho, .reg_rb0, .reg_rb1,
    .reg_fusion, .change_pending, .core_in_reset, .core_configured, .counter_request,
    .counter_select, .counter_done, .counter_value,
    .clk, .reset_n(rst_n), .config_valid, .config_rho, .config_rb0, .config_rb1,
    .config_fusion, .overrun_count, .framing_count, .link_count, .commit_count
  );

  // The core's counters are cleared by its reset.
  always @(negedge rst_n) begin
    overrun_count = '0;
    framing_count = '0;
    link_count    = '0;
    commit_count  = '0;
  end

  // ===========================================================================
  // Steps
  // ===========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endfunction

  // One COMMITS read from the register port: a request pulse, then
  // counter_done, whose rising edge is the load.
  realtime request_time;
  realtime load_edge;

  always @(posedge counter_done) load_edge = $realtime;

  function automatic bit loaded();
    return load_edge > request_time;
  endfunction

  task automatic read_commits(output logic [15:0] value, output bit done,
                              output realtime load_time);
    int edges;
    @(negedge clk_reg);
    request_time    = $realtime;
    counter_request = 1'b1;
    counter_select  = 2'd3;
    @(negedge clk_reg);
    counter_request = 1'b0;
    counter_select  = 2'($urandom);
    edges = 0;
    while (!loaded() && edges < READ_LIMIT) begin
      @(negedge clk_reg);
      edges++;
    end
    done      = loaded();
    value     = counter_value;
    load_time = load_edge;
  endtask

  // Until the register side sees the core active, or in reset
  task automatic wait_core(input bit active, input string what);
    int edges;
    edges = 0;
    while (core_in_reset == active && edges < READ_LIMIT) begin
      @(posedge clk_reg);
      edges++;
    end
    if (core_in_reset == active) fail({"the register side did not see the core ", what});
  endtask

  // The answer is the rise of read_ack. It is sampled on the falling edge
  // after it, where read_hold has settled, and its time is that of the
  // rising edge.
  task automatic wait_answer(output bit seen, output realtime at);
    int edges;
    edges = 0;
    while (dut.read_ack !== 1'b0 && edges < ANSWER_LIMIT) begin
      @(negedge clk);
      edges++;
    end
    while (dut.read_ack !== 1'b1 && edges < ANSWER_LIMIT) begin
      @(negedge clk);
      edges++;
    end
    seen = dut.read_ack === 1'b1;
    at   = $realtime - CORE_PERIOD_NS / 2.0;
  endtask

  // Until counter_done, or READ_LIMIT register cycles
  task automatic wait_done(output bit done, output logic [15:0] value);
    int edges;
    edges = 0;
    while (counter_done !== 1'b1 && edges < READ_LIMIT) begin
      @(negedge clk_reg);
      edges++;
    end
    done  = counter_done === 1'b1;
    value = counter_value;
  endtask

  // A FRAMING read, then a COMMITS read requested on the register edge that
  // samples the first counter_done. The request is held there, in
  // READ_WAIT_RELEASE, until the first acknowledge is seen low.
  task automatic read_pair(output bit first_done, output logic [15:0] first_value,
                           output bit second_done, output logic [15:0] second_value,
                           output logic ack_at_request);
    @(negedge clk_reg);
    counter_request = 1'b1;
    counter_select  = 2'd1;
    @(negedge clk_reg);
    counter_request = 1'b0;
    counter_select  = 2'($urandom);
    wait_done(first_done, first_value);

    counter_request = 1'b1;
    counter_select  = 2'd3;
    @(posedge clk_reg);
    ack_at_request = dut.read_ack;
    @(negedge clk_reg);
    counter_request = 1'b0;
    counter_select  = 2'($urandom);
    wait_done(second_done, second_value);
  endtask

  task automatic set_counters(logic [15:0] count);
    @(negedge clk);
    overrun_count = 16'h1111;
    framing_count = 16'h2222;
    link_count    = 16'h3333;
    commit_count  = count;
  endtask

  // ===========================================================================
  // Sweep
  // ===========================================================================

  logic [15:0] value;
  logic [15:0] answer;
  logic [15:0] count;
  bit          done;
  bit          seen;
  bit          changed;
  realtime     answer_time;
  realtime     load_time;
  realtime     change_time;
  int          window;
  int          points;
  int          before_load;
  bit          second_done;
  logic [15:0] second_value;
  logic        ack_at_request;
  realtime     core_period;
  int          pair_reads;
  int          pair_wrong;
  int          ack_high;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (4) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core(1, "leave reset");

    // Window from the answer to the load, in core cycles, without a reset
    set_counters(16'd7);
    fork
      read_commits(value, done, load_time);
      wait_answer(seen, answer_time);
    join
    if (!seen || !done || value !== 16'd7)
      fail($sformatf("read without a reset: answer %0d, done %0d, value %0d, expected 7", seen,
                     done, value));
    window = int'((load_time - answer_time) / CORE_PERIOD_NS);
    $display("load %0.3f ns (%0d core cycles) after the answer", load_time - answer_time, window);

    // rst_n falls half a cycle after each core edge from the answer to the
    // load, and two past it.
    points = window + 2;
    before_load = 0;
    for (int step = 0; step < points; step++) begin
      count = 16'(100 + step);
      set_counters(count);
      changed = 0;
      fork
        read_commits(value, done, load_time);
        begin
          wait_answer(seen, answer_time);
          answer = dut.read_hold;
          if (!seen) fail($sformatf("step %0d: no answer from the core", step));
          else if (answer !== count)
            fail($sformatf("step %0d: the core answered %0d, the count is %0d", step, answer,
                           count));
          fork
            begin
              repeat (step) @(negedge clk);
              if (!loaded()) before_load++;
              rst_n = 1'b0;
            end
            begin
              int edges;
              edges = 0;
              while (seen && !loaded() && !changed && edges < READ_LIMIT) begin
                @(dut.read_hold or posedge counter_done or posedge clk_reg);
                if (clk_reg) edges++;
                if (!loaded() && dut.read_hold !== answer) begin
                  changed     = 1;
                  change_time = $realtime;
                end
              end
            end
          join
        end
      join

      if (!done)
        fail($sformatf("step %0d: no counter_done within %0d register cycles", step, READ_LIMIT));
      else if (value !== count && value !== 16'd0)
        fail($sformatf("step %0d: loaded %0d, expected %0d or 0", step, value, count));
      if (changed)
        fail($sformatf("step %0d: read_hold went from %0d to %0d %0.3f ns after the answer, %s",
                       step, answer, dut.read_hold, change_time - answer_time,
                       "before the register side loaded it"));

      // A read after the release is served with the new count.
      wait_core(0, "enter reset");
      repeat (200) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      wait_core(1, "leave reset");
      set_counters(16'(200 + step));
      read_commits(value, done, load_time);
      if (!done || value !== 16'(200 + step))
        fail($sformatf("step %0d: read after the release: done %0d, value %0d, expected %0d",
                       step, done, value, 200 + step));
    end

    $display("%0d reads met by rst_n, %0d of them before the load, %0d errors", points,
             before_load, errors);
    if (before_load < points / 2) fail("the resets missed the window of the read");

    // Back-to-back reads
    // The second pair slows the core, so read_ack is still high at the second request.
    pair_reads = 0;
    pair_wrong = 0;
    ack_high   = 0;
    for (int index = 0; index < 2; index++) begin
      core_slow   = index == 1;
      core_period = core_slow ? SLOW_PERIOD_NS : CORE_PERIOD_NS;
      repeat (8) @(posedge clk_reg);
      count = 16'(300 + index);
      set_counters(count);
      read_pair(done, value, second_done, second_value, ack_at_request);
      pair_reads += 2;
      if (ack_at_request === 1'b1) ack_high++;
      if (!done || value !== 16'h2222) begin
        pair_wrong++;
        fail($sformatf("pair at %0.3f ns: FRAMING read done %0d, value %0h, expected 2222",
                       core_period, done, value));
      end
      if (!second_done || second_value !== count) begin
        pair_wrong++;
        fail($sformatf("pair at %0.3f ns: COMMITS read done %0d, value %0h, expected %0h",
                       core_period, second_done, second_value, count));
      end
    end

    $display("%0d back-to-back reads, %0d requested with read_ack high, %0d wrong",
             pair_reads, ack_high, pair_wrong);
    if (ack_high == 0) fail("no back-to-back read met read_ack high");
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
