// -----------------------------------------------------------------------------
// meq_cluster_tb.sv  Unit testbench of the partition data path and commits
// -----------------------------------------------------------------------------

module meq_cluster_tb;
  import meq_pkg::*;

  localparam int CYCLES      = 12000;
  localparam int STREAM_FROM = 3000;
  localparam int COPY_CYCLES = 9;
  localparam int VECTOR_BITS = CLUSTER_WORDS * SAMPLE_WORD_BITS;

  logic clk = 1'b0;
  logic rst_n;

  logic                              smp_valid;
  logic                              smp_word;
  logic [SAMPLE_WORD_BITS-1:0]       smp_data;
  logic                              smp_start;
  logic [SUBBAND_BITS-1:0]           smp_subband;
  logic                              est_valid;
  logic                              est_first;
  logic [SUBBAND_BITS-1:0]           est_subband;
  logic [RHO_BITS-1:0]               est_rho;
  logic [BEAT_BITS-1:0]              est_data;
  logic                              est_complete;
  logic                              est_discard;
  logic                              est_ready;
  logic                              cmt_valid;
  logic [SUBBAND_BITS-1:0]           cmt_subband;
  logic                              loc_valid;
  logic [2:0]                        loc_layer;
  logic [2*LOCAL_BITS-1:0]           loc_data;
  logic                              var_valid;
  logic [SUBBAND_BITS-1:0]           var_subband;
  logic [2:0]                        var_layer;
  logic [VARIANCE_BITS-1:0]          var_data;
  logic [CLUSTER_SCAN_CHAINS-1:0]    scan_out;

  meq_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_word     (smp_word),
    .smp_data     (smp_data),
    .smp_start    (smp_start),
    .smp_subband  (smp_subband),
    .est_valid    (est_valid),
    .est_first    (est_first),
    .est_subband  (est_subband),
    .est_rho      (est_rho),
    .est_data     (est_data),
    .est_complete (est_complete),
    .est_discard  (est_discard),
    .est_ready    (est_ready),
    .cmt_valid    (cmt_valid),
    .cmt_subband  (cmt_subband),
    .loc_valid    (loc_valid),
    .loc_layer    (loc_layer),
    .loc_data     (loc_data),
    .var_valid    (var_valid),
    .var_subband  (var_subband),
    .var_layer    (var_layer),
    .var_data     (var_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #357 clk = !clk;

  // ===========================================================================
  // Schedule of every input, by cycle
  // ===========================================================================

  logic                          word_valid   [CYCLES];
  logic                          word_index   [CYCLES];
  logic [SAMPLE_WORD_BITS-1:0]   word_data    [CYCLES];
  logic                          start_valid  [CYCLES];
  logic [SUBBAND_BITS-1:0]       start_band   [CYCLES];
  logic [VECTOR_BITS-1:0]        start_vector [CYCLES];
  logic                          beat_valid   [CYCLES];
  logic                          beat_first   [CYCLES];
  logic [SUBBAND_BITS-1:0]       beat_band    [CYCLES];
  logic [BEAT_BITS-1:0]          beat_data    [CYCLES];
  logic                          complete     [CYCLES];
  logic                          commit_valid [CYCLES];
  logic [SUBBAND_BITS-1:0]       commit_band  [CYCLES];

  // Images in completion order, as the commit buffers receive them
  logic [FILTER_IMAGE_BITS-1:0]  queue_image  [$];
  logic [SUBBAND_BITS-1:0]       queue_band   [$];
  logic [FILTER_IMAGE_BITS-1:0]  committed    [SUBBANDS];
  logic                          filter_valid [SUBBANDS];

  int unsigned seed = 1;
  int errors = 0;
  int checked = 0;
  int commits = 0;

  function automatic int unsigned draw(int unsigned range);
    seed = seed * 1103515245 + 12345;
    return (seed >> 8) % range;
  endfunction

  function automatic logic [11:0] sample_value(int scale);
    int value;
    value = int'(draw(4096)) - 2048;
    return 12'(value >>> scale);
  endfunction

  // A vector of the committed subband may start from the commit's cycle plus
  // COPY_CYCLES on.
  function automatic logic start_allowed(int c, logic [SUBBAND_BITS-1:0] band);
    for (int k = c - COPY_CYCLES + 1; k <= c + VECTOR_CYCLES - 1; k++) begin
      if (k >= 0 && k < CYCLES && commit_valid[k] && commit_band[k] == band) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic commit_allowed(int c, logic [SUBBAND_BITS-1:0] band);
    for (int k = c - VECTOR_CYCLES + 1; k < c + COPY_CYCLES; k++) begin
      if (k >= 0 && k < CYCLES && start_valid[k] && start_band[k] == band) return 1'b0;
    end
    for (int k = c - VECTOR_CYCLES + 1; k < c + VECTOR_CYCLES; k++) begin
      if (k >= 0 && k < CYCLES && commit_valid[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic plan_update(int at, logic [SUBBAND_BITS-1:0] band, output int done);
    logic [CLUSTER_BEATS*BEAT_BITS-1:0] image;
    for (int b = 0; b < CLUSTER_BEATS * BEAT_BITS / 32; b++) begin
      image[32*b +: 32] = 32'(draw(32'hFFFF_FFFF)) ^ (32'(draw(4)) << 30);
    end
    for (int b = 0; b < CLUSTER_BEATS; b++) begin
      beat_valid[at + b] = 1'b1;
      beat_first[at + b] = (b == 0);
      beat_band[at + b]  = band;
      beat_data[at + b]  = image[BEAT_BITS * b +: BEAT_BITS];
    end
    complete[at + CLUSTER_BEATS] = 1'b1;
    done = at + CLUSTER_BEATS + 8;
  endtask

  task automatic plan_commit(int from, logic [SUBBAND_BITS-1:0] band, output int at);
    at = from;
    while (!commit_allowed(at, band)) at++;
    commit_valid[at] = 1'b1;
    commit_band[at]  = band;
  endtask

  initial begin
    int c;
    int done;
    int at;
    logic [SUBBAND_BITS-1:0] band;
    logic [SUBBAND_BITS-1:0] bands [12];

    void'($value$plusargs("seed=%d", seed));
    bands = '{0, 1, 2, 3, 5, 6, 7, 68, 69, 70, 100, 137};
    for (int k = 0; k < CYCLES; k++) begin
      word_valid[k] = 0; start_valid[k] = 0; beat_valid[k] = 0; beat_first[k] = 0;
      complete[k] = 0; commit_valid[k] = 0;
      word_index[k] = 0; word_data[k] = '0; start_band[k] = '0; start_vector[k] = '0;
      beat_band[k] = '0; beat_data[k] = '0; commit_band[k] = '0;
    end

    // Loads and commits with no samples flowing
    c = 40;
    for (int i = 0; i < 9; i++) begin
      plan_update(c, bands[i], done);
      plan_commit(done, bands[i], at);
      c = at + 12;
    end

    // Vectors back to back
    c = STREAM_FROM;
    while (c < CYCLES - 200) begin
      logic [VECTOR_BITS-1:0] vector;
      int scale;
      int second;
      int first;
      band = bands[draw(12)];
      if (!start_allowed(c, band)) begin
        c++;
        continue;
      end
      scale = (draw(3) == 0) ? 0 : 4;
      for (int a = 0; a < CLUSTER_ANTENNAS; a++) begin
        vector[24*a +: 12]      = sample_value(scale);
        vector[24*a + 12 +: 12] = sample_value(scale);
      end
      second = c - int'(draw(3));
      first  = second - 1 - int'(draw(3));
      if (first < c - VECTOR_CYCLES) first = c - VECTOR_CYCLES;
      if (second <= first) second = first + 1;
      word_valid[first]  = 1'b1;
      word_index[first]  = 1'b0;
      word_data[first]   = vector[0 +: SAMPLE_WORD_BITS];
      word_valid[second] = 1'b1;
      word_index[second] = 1'b1;
      word_data[second]  = vector[SAMPLE_WORD_BITS +: SAMPLE_WORD_BITS];
      start_valid[c]  = 1'b1;
      start_band[c]   = band;
      start_vector[c] = vector;
      c += VECTOR_CYCLES + ((draw(8) == 0) ? int'(draw(4)) : 0);
    end

    // Updates and commits during the stream, two copies of one subband among them
    c = STREAM_FROM + 20;
    while (c < CYCLES - 300) begin
      logic [SUBBAND_BITS-1:0] second_band;
      band = bands[draw(12)];
      second_band = (draw(4) == 0) ? band : bands[draw(12)];
      plan_update(c, band, done);
      plan_update(done, second_band, done);
      plan_commit(done + int'(draw(8)), band, at);
      plan_commit(at + VECTOR_CYCLES, second_band, at);
      c = at + 10;
    end
  end

  // ===========================================================================
  // Drive, model and check
  // ===========================================================================

  logic [2*LOCAL_BITS-1:0] expect_data  [CYCLES + 100];
  logic [2:0]              expect_layer [CYCLES + 100];
  logic                    expect_valid [CYCLES + 100];
  int                      release_due  [$];

  function automatic logic [LOCAL_BITS-1:0] saturate(longint sum);
    longint rounded;
    rounded = (sum + 32) >>> 6;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return LOCAL_BITS'(rounded);
  endfunction

  task automatic expect_vector(int c, logic [SUBBAND_BITS-1:0] band, logic [VECTOR_BITS-1:0] vector);
    for (int u = 0; u < LAYERS; u++) begin
      longint sum_real;
      longint sum_imag;
      int at;
      sum_real = 0;
      sum_imag = 0;
      for (int a = 0; a < CLUSTER_ANTENNAS; a++) begin
        longint weight_real;
        longint weight_imag;
        longint sample_real;
        longint sample_imag;
        weight_real = longint'($signed(committed[band][20*(16*u + a) +: 10]));
        weight_imag = longint'($signed(committed[band][20*(16*u + a) + 10 +: 10]));
        sample_real = longint'($signed(vector[24*a +: 12]));
        sample_imag = longint'($signed(vector[24*a + 12 +: 12]));
        sum_real += weight_real * sample_real - weight_imag * sample_imag;
        sum_imag += weight_real * sample_imag + weight_imag * sample_real;
      end
      at = c + LOCAL_LATENCY + u * LAYER_CYCLES;
      expect_valid[at] = 1'b1;
      expect_layer[at] = 3'(u);
      expect_data[at]  = filter_valid[band] ? {saturate(sum_imag), saturate(sum_real)} : '0;
    end
  endtask

  logic [CLUSTER_BEATS*BEAT_BITS-1:0] assembly;

  initial begin
    for (int k = 0; k < CYCLES + 100; k++) expect_valid[k] = 1'b0;
    for (int s = 0; s < SUBBANDS; s++) filter_valid[s] = 1'b0;
    rst_n = 1'b0;
    smp_valid = 0; smp_word = 0; smp_data = '0; smp_start = 0; smp_subband = '0;
    est_valid = 0; est_first = 0; est_subband = '0; est_rho = '0; est_data = '0;
    est_complete = 0; est_discard = 0; cmt_valid = 0; cmt_subband = '0;
    #1;

    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      if (c == 10) rst_n = 1'b1;

      // Outputs of this cycle
      if (loc_valid !== expect_valid[c] || (expect_valid[c] && (loc_layer !== expect_layer[c] || loc_data !== expect_data[c]))) begin
        if (errors < 10) $display("cycle %0d: loc %b %0d %h, expected %b %0d %h", c, loc_valid, loc_layer, loc_data,
                                  expect_valid[c], expect_layer[c], expect_data[c]);
        errors++;
      end else if (expect_valid[c]) begin
        checked++;
      end
      if (dut.u_update.buffer_release != 0) begin
        if (release_due.size() == 0 || c > release_due[0]) begin
          $display("cycle %0d: buffer released late or unasked", c);
          errors++;
        end
        if (release_due.size() != 0) void'(release_due.pop_front());
      end

      // Inputs of this cycle
      smp_valid   = word_valid[c];
      smp_word    = word_index[c];
      smp_data    = word_data[c];
      smp_start   = start_valid[c];
      smp_subband = start_band[c];
      est_valid   = beat_valid[c];
      est_first   = beat_first[c];
      est_subband = beat_band[c];
      est_data    = beat_data[c];
      est_complete = complete[c];
      cmt_valid   = commit_valid[c];
      cmt_subband = commit_band[c];

      if (beat_valid[c]) begin
        int index;
        index = 0;
        for (int k = c; k > 0 && !beat_first[k]; k--) index++;
        assembly[BEAT_BITS * index +: BEAT_BITS] = beat_data[c];
      end
      if (complete[c]) begin
        queue_image.push_back(assembly[FILTER_IMAGE_BITS-1:0]);
        queue_band.push_back(beat_band[c - 1]);
      end
      if (commit_valid[c]) begin
        int found;
        found = -1;
        for (int q = 0; q < queue_band.size(); q++) begin
          if (found < 0 && queue_band[q] == commit_band[c]) found = q;
        end
        if (found < 0) begin
          $display("cycle %0d: testbench commits subband %0d that is not held", c, commit_band[c]);
          errors++;
        end else begin
          committed[commit_band[c]]    = queue_image[found];
          filter_valid[commit_band[c]] = 1'b1;
          queue_image.delete(found);
          queue_band.delete(found);
        end
        commits++;
        release_due.push_back(c + COPY_CYCLES + 1);
      end
      if (start_valid[c]) expect_vector(c, start_band[c], start_vector[c]);
    end

    if (release_due.size() != 0) begin
      $display("%0d copies not finished", release_due.size());
      errors++;
    end
    $display("lanes %0d: %0d layers checked, %0d commits", LANES, checked, commits);
    if (errors != 0 || checked == 0) begin
      $error("%0d mismatches", errors);
    end
    $display("%0d passed, %0d failed", (errors == 0 && checked != 0) ? 1 : 0, (errors == 0 && checked != 0) ? 0 : 1);
    $finish;
  end

endmodule
