// -----------------------------------------------------------------------------
// meq_channel_update_tb.sv  Bit-exact check of the channel-update path
// -----------------------------------------------------------------------------

module meq_channel_update_tb;
  import meq_pkg::*;

  localparam int CASE_MAX  = 512;
  localparam int CYCLE_MAX = 400000;

  logic clk;
  logic reset_n;
  logic test_mode;

  logic                                             est_valid;
  logic                                             est_first;
  logic [SUBBAND_BITS-1:0]                          est_subband;
  logic [RHO_BITS-1:0]                              est_rho;
  logic [BEAT_BITS-1:0]                             est_data;
  logic                                             est_complete;
  logic                                             est_discard;
  logic                                             est_ready;
  logic                                             var_valid;
  logic [SUBBAND_BITS-1:0]                          var_subband;
  logic [2:0]                                       var_layer;
  logic [VARIANCE_BITS-1:0]                         var_data;
  logic [COMMIT_BUFFERS-1:0]                        buffer_full;
  logic [COMMIT_BUFFERS-1:0][SUBBAND_BITS-1:0]      buffer_subband;
  logic                                             buffer_oldest;
  logic [COMMIT_BUFFERS-1:0][FILTER_IMAGE_BITS-1:0] buffer_image;
  logic [COMMIT_BUFFERS-1:0]                        buffer_release;

  meq_channel_update u_dut (.*);

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ===========================================================================
  // Cases from the generator
  // ===========================================================================

  logic [27:0]                  case_word   [CASE_MAX];
  logic [BEAT_BITS-1:0]         beat_word   [CASE_MAX * 32];
  logic [FILTER_IMAGE_BITS-1:0] image_word  [CASE_MAX];
  logic [31:0]                  count_word  [2];

  int case_count;
  int image_count;

  initial begin
    $readmemh("cases.hex", case_word);
    $readmemh("beats.hex", beat_word);
    $readmemh("images.hex", image_word);
    $readmemh("count.hex", count_word);
    case_count  = int'(count_word[0]);
    image_count = int'(count_word[1]);
  end

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  int expected_subband [$];
  int passed;
  int failed;
  int images_seen;
  int reports_seen;
  int cycle;
  int first_beat_cycle;
  int last_image_cycle;
  int slow_release;

  logic [COMMIT_BUFFERS-1:0] full_before;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Images, checked when a buffer turns full
  always @(posedge clk) begin
    full_before <= buffer_full;
    for (int b = 0; b < COMMIT_BUFFERS; b++) begin
      if (reset_n && buffer_full[b] && !full_before[b]) begin
        if (images_seen >= image_count) begin
          $error("image %0d beyond the %0d expected", images_seen, image_count);
          failed = failed + 1;
        end else if (buffer_image[b] !== image_word[images_seen]
                     || 32'(buffer_subband[b]) != expected_subband[images_seen]) begin
          $error("image %0d in buffer %0d differs (subband %0d, expected %0d)",
                 images_seen, b, buffer_subband[b], expected_subband[images_seen]);
          $display("got      %h", buffer_image[b]);
          $display("expected %h", image_word[images_seen]);
          failed = failed + 1;
        end else begin
          passed = passed + 1;
        end
        images_seen      = images_seen + 1;
        last_image_cycle = cycle;
      end
    end
  end

  // Variance reports: eight consecutive cycles, layers 0 to 7, in completion order
  int report_layer;

  always @(posedge clk) begin
    if (reset_n && var_valid) begin
      int image;
      image = reports_seen / 8;
      if (image >= image_count) begin
        $error("variance report beyond the expected images");
        failed = failed + 1;
      end else if (32'(var_layer) != reports_seen % 8
                   || 32'(var_subband) != expected_subband[image]
                   || var_data !== image_word[image][2560 + 16 * int'(var_layer) +: 16]) begin
        $error("variance report %0d: layer %0d subband %0d data %h", reports_seen,
               var_layer, var_subband, var_data);
        failed = failed + 1;
      end
      reports_seen = reports_seen + 1;
    end else if (reset_n && reports_seen % 8 != 0) begin
      $error("variance report broken after layer %0d", (reports_seen % 8) - 1);
      failed = failed + 1;
      reports_seen = reports_seen + 8 - reports_seen % 8;
    end
  end

  // Commits: release full buffers after a delay, long ones in the second half
  initial begin
    buffer_release = '0;
    forever begin
      @(negedge clk);
      buffer_release = '0;
      if (reset_n && buffer_full != '0) begin
        int wait_cycles;
        logic pick;
        wait_cycles = slow_release != 0 ? $urandom_range(600, 0) : $urandom_range(3, 0);
        repeat (wait_cycles) @(negedge clk);
        pick = buffer_oldest;
        if (buffer_full == 2'b11 && $urandom_range(1, 0) == 1) pick = !pick;
        if (!buffer_full[pick]) pick = !pick;
        buffer_release[pick] = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Estimate beats
  // ===========================================================================

  initial begin
    reset_n      = 1'b0;
    test_mode    = 1'b0;
    est_valid    = 1'b0;
    est_first    = 1'b0;
    est_subband  = '0;
    est_rho      = '0;
    est_data     = '0;
    est_complete = 1'b0;
    est_discard  = 1'b0;
    passed       = 0;
    failed       = 0;
    images_seen  = 0;
    reports_seen = 0;
    cycle        = 0;
    slow_release = 0;
    repeat (8) @(negedge clk);
    reset_n = 1'b1;

    for (int n = 0; n < case_count; n++) begin
      logic discard;
      discard = case_word[n][24];
      if (n >= case_count / 2 && !$test$plusargs("fast")) slow_release = 1;
      while (!est_ready) @(negedge clk);
      if (n == 0) first_beat_cycle = cycle;
      if (!discard) expected_subband.push_back(int'(case_word[n][23:16]));
      for (int b = 0; b < 32; b++) begin
        est_valid   = 1'b1;
        est_first   = (b == 0);
        est_subband = b == 0 ? case_word[n][23:16] : 'x;
        est_rho     = b == 0 ? case_word[n][15:0] : 'x;
        est_data    = beat_word[32 * n + b];
        @(negedge clk);
        // Gaps inside a subband in the second half of the run
        if (slow_release != 0 && $urandom_range(7, 0) == 0) begin
          est_valid = 1'b0;
          est_first = 1'b0;
          est_data  = 'x;
          @(negedge clk);
        end
      end
      est_valid    = 1'b0;
      est_first    = 1'b0;
      est_data     = 'x;
      est_complete = !discard;
      est_discard  = discard;
      @(negedge clk);
      est_complete = 1'b0;
      est_discard  = 1'b0;
    end

    while (images_seen < image_count && cycle < CYCLE_MAX) @(negedge clk);
    repeat (20) @(negedge clk);

    if (images_seen != image_count) begin
      $error("saw %0d images, expected %0d", images_seen, image_count);
      failed = failed + 1;
    end
    if (reports_seen != 8 * image_count) begin
      $error("saw %0d variance reports, expected %0d", reports_seen, 8 * image_count);
      failed = failed + 1;
    end
    $display("channel update: %0d images in %0d cycles from the first beat",
             images_seen, last_image_cycle - first_beat_cycle);
    $display("channel update: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
