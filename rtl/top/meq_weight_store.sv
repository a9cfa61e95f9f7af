// -----------------------------------------------------------------------------
// meq_weight_store.sv  Fusion weight entries in three macros
// -----------------------------------------------------------------------------

module meq_weight_store
  import meq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // Fusion read, entry five cycles after the request
  input  logic                              read_request,
  input  logic [SUBBAND_BITS-1:0]           read_subband,
  input  logic [2:0]                        read_layer,
  output logic [WEIGHT_ENTRY_BITS-1:0]      read_entry,
  output logic                              read_committed,

  // Commit write of a subband's eight entries, data held until done
  input  logic                              write_start,
  input  logic [SUBBAND_BITS-1:0]           write_subband,
  input  logic [LAYERS*WEIGHT_ENTRY_BITS-1:0] write_data,
  output logic                              write_done
);

  localparam int WORD_BITS     = 2 * WEIGHT_ENTRY_BITS;
  localparam int SUBBAND_WORDS = LAYERS / 2;

  // Word w lies in macro w mod 3 at address floor(w / 3). The product by 683
  // gives floor(w / 3) exactly for every w below 1,024.
  function automatic logic [9:0] word_of(logic [SUBBAND_BITS-1:0] subband, logic [1:0] index);
    return {subband, 2'b00} + 10'(index);
  endfunction

  function automatic logic [7:0] address_of(logic [9:0] word);
    logic [19:0] scaled;
    scaled = 20'(word) * 20'd683;
    return scaled[18:11];
  endfunction

  function automatic logic [1:0] macro_of(logic [9:0] word);
    logic [9:0] remainder;
    remainder = word - 10'(address_of(word)) * 10'd3;
    return remainder[1:0];
  endfunction

  // ===========================================================================
  // Read decode
  // ===========================================================================

  logic [SUBBANDS-1:0] committed;
  logic                decode_read;
  logic [1:0]          decode_macro;
  logic [7:0]          decode_address;
  logic                decode_half;
  logic                decode_committed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_read <= 1'b0;
    end else begin
      decode_read <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    decode_macro     <= macro_of(word_of(read_subband, read_layer[2:1]));
    decode_address   <= address_of(word_of(read_subband, read_layer[2:1]));
    decode_half      <= read_layer[0];
    decode_committed <= (read_subband < SUBBAND_BITS'(SUBBANDS)) && committed[read_subband];
  end

  // Commit job
  logic [SUBBAND_WORDS-1:0] job_pending;
  logic [SUBBAND_BITS-1:0]  job_subband;
  logic [1:0]               job_macro   [SUBBAND_WORDS];
  logic [7:0]               job_address [SUBBAND_WORDS];

  // Each macro takes the lowest pending word that it holds, unless the
  // fusion reads it in this cycle.
  logic [SUBBAND_WORDS-1:0] issue;
  logic [WEIGHT_MACROS-1:0] macro_write;
  logic [1:0]               macro_word [WEIGHT_MACROS];

  always_comb begin
    issue = '0;
    for (int m = 0; m < WEIGHT_MACROS; m++) begin
      macro_write[m] = 1'b0;
      macro_word[m]  = '0;
      for (int k = SUBBAND_WORDS - 1; k >= 0; k--) begin
        if (job_pending[k] && (job_macro[k] == 2'(m))) begin
          macro_write[m] = !(decode_read && (decode_macro == 2'(m)));
          macro_word[m]  = 2'(k);
        end
      end
      if (macro_write[m]) begin
        issue[macro_word[m]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_pending <= '0;
      write_done  <= 1'b0;
      committed   <= '0;
    end else begin
      write_done <= 1'b0;
      if (write_start) begin
        job_pending <= '1;
      end else if (job_pending != '0) begin
        job_pending <= job_pending & ~issue;
        if ((job_pending & ~issue) == '0) begin
          write_done <= 1'b1;
          for (int s = 0; s < SUBBANDS; s++) begin
            if (job_subband == SUBBAND_BITS'(s)) begin
              committed[s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      job_subband <= write_subband;
      for (int k = 0; k < SUBBAND_WORDS; k++) begin
        job_macro[k]   <= macro_of(word_of(write_subband, 2'(k)));
        job_address[k] <= address_of(word_of(write_subband, 2'(k)));
      end
    end
  end

  // ===========================================================================
  // Macro access registers and macros
  // ===========================================================================

  logic [WEIGHT_MACROS-1:0] access_enable;
  logic [WEIGHT_MACROS-1:0] access_write;
  logic [7:0]               access_address [WEIGHT_MACROS];
  logic [WORD_BITS-1:0]     access_data    [WEIGHT_MACROS];
  logic [WORD_BITS-1:0]     macro_data     [WEIGHT_MACROS];

  for (genvar m = 0; m < WEIGHT_MACROS; m++) begin : g_macro
    logic read_here;

    assign read_here = decode_read && (decode_macro == 2'(m));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        access_enable[m] <= 1'b0;
        access_write[m]  <= 1'b0;
      end else begin
        access_enable[m] <= read_here || macro_write[m];
        access_write[m]  <= macro_write[m];
      end
    end

    always_ff @(posedge clk) begin
      if (read_here) begin
        access_address[m] <= decode_address;
      end else if (macro_write[m]) begin
        access_address[m] <= job_address[macro_word[m]];
        access_data[m]    <= write_data[macro_word[m]*WORD_BITS +: WORD_BITS];
      end
    end

    meq_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (access_enable[m]),
      .write      (access_write[m]),
      .address    (access_address[m]),
      .write_data (access_data[m]),
      .read_data  (macro_data[m])
    );
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  logic       access_read;
  logic [1:0] access_macro;
  logic       access_half;
  logic       access_committed;

  logic       data_read;
  logic [1:0] data_macro;
  logic       data_half;
  logic       data_committed;

  logic [WEIGHT_ENTRY_BITS-1:0] held_entry [WEIGHT_MACROS];
  logic [1:0]                   held_macro;
  logic                         held_committed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_read <= 1'b0;
      data_read   <= 1'b0;
    end else begin
      access_read <= decode_read;
      data_read   <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    access_macro     <= decode_macro;
    access_half      <= decode_half;
    access_committed <= decode_committed;
    data_macro       <= access_macro;
    data_half        <= access_half;
    data_committed   <= access_committed;
    held_macro       <= data_macro;
    held_committed   <= data_committed;
    read_committed   <= held_committed;
    case (held_macro)
      2'd0:    read_entry <= held_entry[0];
      2'd1:    read_entry <= held_entry[1];
      default: read_entry <= held_entry[2];
    endcase
  end

  // Read data is registered beside each macro
  for (genvar m = 0; m < WEIGHT_MACROS; m++) begin : g_hold
    always_ff @(posedge clk) begin
      if (data_read && (data_macro == 2'(m))) begin
        held_entry[m] <= data_half ? macro_data[m][WORD_BITS-1:WEIGHT_ENTRY_BITS]
                                   : macro_data[m][WEIGHT_ENTRY_BITS-1:0];
      end
    end
  end

endmodule
