// -----------------------------------------------------------------------------
// meq_tb_checker.sv  Output scoreboard and port protocol checks
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module meq_tb_checker
  import meq_pkg::*;
  import meq_tb_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_reg,
  input  logic                         rst_n,
  input  logic                         rst_reg_n,
  input  int                       cycle,

  input  logic                         est_valid,
  input  logic                         est_first,
  input  logic [SUBBAND_BITS-1:0]      est_subband,
  input  logic [BEAT_BITS-1:0]         est_data,
  input  logic                         est_ready,

  input  logic                         out_valid,
  input  logic                         out_sos,
  input  logic [2:0]                   out_layer,
  input  logic [OUTPUT_BITS-1:0]       out_data,

  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [REG_ADDRESS_BITS-1:0]  reg_address,
  input  logic [REG_DATA_BITS-1:0]     reg_write_data,
  input  logic                         reg_ack,
  input  logic [REG_DATA_BITS-1:0]     reg_read_data
);

  localparam int LATENCY_LIMIT = 20 + VECTOR_CYCLES;

  // ===========================================================================
  // Core reset
  // ===========================================================================

  // Edges since rst_n fell. The first edge still samples the outputs of the
  // cycle before the reset, so the checks start at the second.
  int reset_edges;
  int release_edges;

  // ===========================================================================
  // Fused output
  // ===========================================================================

  bit                     in_vector;
  int                     next_layer;
  int                     layer_cycle;
  vector_t                current;
  logic [OUTPUT_BITS-1:0] words [LAYERS];

  function automatic string describe(vector_t v);
    return $sformatf("vector %0d (subband %0d, pool %0d)", v.serial, v.subband, v.pool);
  endfunction

  function automatic bit agrees(int combo, int pool);
    for (int u = 0; u < LAYERS; u++)
      if (words[u] !== expected_word(combo, pool, u)) return 0;
    return 1;
  endfunction

  task automatic judge();
    int s;
    int low;
    int found;
    int latency;

    s = current.subband;
    latency = cycle - current.last_word;
    if (latency > latency_max) latency_max = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("%s: layer 7 after %0d cycles, limit %0d", describe(current),
                     latency, LATENCY_LIMIT));

    low = shown[s] > current.min_version ? shown[s] : current.min_version;
    found = -1;
    for (int k = low; k <= newest(s); k++)
      if (agrees(versions[s][k], current.pool)) begin
        found = k;
        break;
      end

    if (found < 0) begin
      string text;
      text = $sformatf("%s: no version %0d to %0d of the subband matches", describe(current),
                       low, newest(s));
      for (int k = 0; k < low; k++)
        if (agrees(versions[s][k], current.pool))
          text = {text, $sformatf(", but older version %0d does", k)};
      for (int u = 0; u < LAYERS; u++)
        text = {text, $sformatf("\n    layer %0d got %012h oldest %012h newest %012h", u,
                                words[u], expected_word(versions[s][low], current.pool, u),
                                expected_word(versions[s][newest(s)], current.pool, u))};
      fail(text);
    end else begin
      if (first_serial[s][found] < 0) first_serial[s][found] = current.serial;
      shown[s] = found;
    end
  endtask

  task automatic check_output();
    if (reset_edges >= 2) begin
      if (out_valid) fail("out_valid high while rst_n is asserted");
    end else begin

      // layer of a vector in progress
      if (out_valid && in_vector) begin
        if (out_layer != 3'(next_layer))
          fail($sformatf("%s: layer %0d where %0d is due", describe(current), out_layer,
                         next_layer));
        if (cycle - layer_cycle != LAYER_CYCLES)
          fail($sformatf("%s: layer %0d %0d cycles after the previous one", describe(current),
                         next_layer, cycle - layer_cycle));
        if (out_sos) fail($sformatf("%s: out_sos on layer %0d", describe(current), next_layer));
        words[next_layer] = out_data;
        layer_cycle = cycle;
        next_layer++;
        if (next_layer == LAYERS) begin
          judge();
          in_vector = 0;
        end

      // first layer of the next vector
      end else if (out_valid) begin
        if (pending.size() == 0) begin
          fail($sformatf("output layer %0d with no vector on its way", out_layer));
        end else begin
          current = pending.pop_front();
          if (out_layer != 0)
            fail($sformatf("%s: starts with layer %0d", describe(current), out_layer));
          if (out_sos !== current.sos)
            fail($sformatf("%s: out_sos %0d on layer 0, expected %0d", describe(current),
                           out_sos, current.sos));
          if (figure_window) begin
            if (figure_vectors == 0) figure_first = cycle;
            figure_last = cycle;
            figure_vectors++;
          end
          words[0] = out_data;
          layer_cycle = cycle;
          next_layer = 1;
          in_vector = 1;
        end

      // a layer that did not come
      end else if (in_vector && cycle - layer_cycle >= LAYER_CYCLES) begin
        fail($sformatf("%s: layer %0d missing", describe(current), next_layer));
        in_vector = 0;
      end

      if (!in_vector && pending.size() > 0 &&
          cycle - pending[0].last_word > LATENCY_LIMIT) begin
        fail($sformatf("%s: no output %0d cycles after its last word", describe(pending[0]),
                       cycle - pending[0].last_word));
        void'(pending.pop_front());
      end
    end

    // A vector cut by the reset is dropped after the last legal sample.
    if (reset_edges == 1) begin
      pending.delete();
      in_vector = 0;
    end
  endtask

  // ===========================================================================
  // Estimate link
  // ===========================================================================

  logic                    est_held;
  logic [SUBBAND_BITS-1:0] held_subband;
  logic                    held_first;
  logic [BEAT_BITS-1:0]    held_data;

  task automatic check_link();
    if (reset_edges >= 2 && est_ready) fail("est_ready high while rst_n is asserted");

    // The core leaves reset through a synchronizer, so est_ready is still
    // low on the first two edges after rst_n rises.
    if (rst_n && release_edges <= 2 && est_ready)
      fail($sformatf("est_ready high %0d cycles after rst_n was released", release_edges));

    // The bench as source: a beat not taken stays unchanged
    if (rst_n && reset_edges == 0 && est_held &&
        (!est_valid || est_first !== held_first || est_data !== held_data ||
         (held_first && est_subband !== held_subband)))
      fail("bench dropped or changed a beat before it was taken");
    est_held     = rst_n && est_valid && !est_ready;
    held_first   = est_first;
    held_subband = est_subband;
    held_data    = est_data;
  endtask

  // Outputs hold no defined value until the first reset has reached the
  // registers, through the synchronizer and one more edge, which a netlist
  // that starts from random states shows.
  bit core_reset_seen;

  // One process for the core clock, so that the reset count is current
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      release_edges++;
    end
    if (reset_edges >= 3) core_reset_seen = 1;
    if (core_reset_seen) begin
      check_output();
      check_link();
    end
  end

  // ===========================================================================
  // Register handshake
  // ===========================================================================

  int                      reg_reset_edges;
  int                      ack_idle;
  logic                    prev_req;
  logic                    prev_ack;
  logic                    prev_write;
  logic [REG_ADDRESS_BITS-1:0] prev_address;
  logic [REG_DATA_BITS-1:0]    prev_write_data;
  logic [REG_DATA_BITS-1:0]    prev_read_data;

  bit register_reset_seen;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) reg_reset_edges++;
    else reg_reset_edges = 0;
    if (reg_reset_edges >= 3) register_reset_seen = 1;

    if (register_reset_seen) begin
      if (reg_reset_edges >= 2 && reg_ack) fail("reg_ack high while rst_reg_n is asserted");

      if (reg_reset_edges < 2) begin
        if (reg_ack && !prev_ack && !prev_req) fail("reg_ack rose without a request");
        if (!reg_ack && prev_ack && prev_req) fail("reg_ack fell while reg_req was high");
        if (reg_ack && prev_ack && reg_read_data !== prev_read_data)
          fail("reg_read_data changed while reg_ack was high");
      end
      if (!reg_ack && reg_read_data !== '0)
        fail($sformatf("reg_read_data 0x%08h while reg_ack is low", reg_read_data));

      ack_idle = (reg_ack && !reg_req) ? ack_idle + 1 : 0;
      if (ack_idle == 64) fail("reg_ack still high 64 cycles after reg_req fell");
    end

    if (reg_req && prev_req && !prev_ack &&
        (reg_write !== prev_write || reg_address !== prev_address ||
         reg_write_data !== prev_write_data))
      fail("bench changed a register request before it was acknowledged");

    prev_req        = reg_req;
    prev_ack        = reg_ack;
    prev_write      = reg_write;
    prev_address    = reg_address;
    prev_write_data = reg_write_data;
    prev_read_data  = reg_read_data;
  end

endmodule
