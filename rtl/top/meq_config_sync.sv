// -----------------------------------------------------------------------------
// meq_config_sync.sv  Configuration and counter handshakes between clock domains
// -----------------------------------------------------------------------------

module meq_config_sync
  import meq_pkg::*;
(
  // Register domain
  input  logic                 clk_reg,
  input  logic                 reg_reset_n,
  input  logic                 config_send,
  input  logic [RHO_BITS-1:0]  reg_rho,
  input  logic [RB_BITS-1:0]   reg_rb0,
  input  logic [RB_BITS-1:0]   reg_rb1,
  output logic                 change_pending,
  output logic                 core_in_reset,
  output logic                 core_configured,
  input  logic                 counter_request,
  input  logic [1:0]           counter_select,
  output logic                 counter_done,
  output logic [15:0]          counter_value,

  // Core domain
  input  logic                 clk,
  input  logic                 reset_n,
  output logic                 config_valid,
  output logic [RHO_BITS-1:0]  config_rho,
  output logic [RB_BITS-1:0]   config_rb0,
  output logic [RB_BITS-1:0]   config_rb1,
  input  logic [15:0]          overrun_count,
  input  logic [15:0]          framing_count,
  input  logic [15:0]          link_count,
  input  logic [15:0]          commit_count
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_WAIT_ACK,
    SEND_WAIT_RELEASE
  } send_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT_ACK,
    READ_WAIT_RELEASE,
    READ_RECOVER
  } read_state_t;

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic send_request;
  logic send_ack;
  logic read_request;
  logic read_ack;
  logic core_active;

  logic send_request_core;
  logic read_request_core;
  logic send_ack_seen;
  logic read_ack_seen;
  logic core_active_seen;
  logic configured_seen;

  meq_sync u_send_request (.clk(clk),     .data_in(send_request), .data_out(send_request_core));
  meq_sync u_read_request (.clk(clk),     .data_in(read_request), .data_out(read_request_core));
  meq_sync u_send_ack     (.clk(clk_reg), .data_in(send_ack),     .data_out(send_ack_seen));
  meq_sync u_read_ack     (.clk(clk_reg), .data_in(read_ack),     .data_out(read_ack_seen));
  meq_sync u_core_active  (.clk(clk_reg), .data_in(core_active),  .data_out(core_active_seen));
  meq_sync u_configured   (.clk(clk_reg), .data_in(config_valid), .data_out(configured_seen));

  assign core_in_reset   = !core_active_seen;
  assign core_configured = configured_seen;

  // ===========================================================================
  // Configuration, register side
  // ===========================================================================

  // The bundle is held stable while send_request is high. A core that lost
  // its configuration in a reset of its own gets the bundle again.
  send_state_t         send_state;
  logic                pending;
  logic [RHO_BITS-1:0] hold_rho;
  logic [RB_BITS-1:0]  hold_rb0;
  logic [RB_BITS-1:0]  hold_rb1;
  logic                resend;

  assign resend         = core_active_seen && !configured_seen && (send_state == SEND_IDLE);
  assign change_pending = pending || (send_state != SEND_IDLE);

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      send_state   <= SEND_IDLE;
      pending      <= 1'b1;
      send_request <= 1'b0;
    end else begin
      if (config_send || resend) begin
        pending <= 1'b1;
      end
      case (send_state)
        SEND_IDLE: begin
          if (pending) begin
            pending      <= config_send;
            send_request <= 1'b1;
            send_state   <= SEND_WAIT_ACK;
          end
        end
        SEND_WAIT_ACK: begin
          if (send_ack_seen) begin
            send_request <= 1'b0;
            send_state   <= SEND_WAIT_RELEASE;
          end
        end
        default: begin
          if (!send_ack_seen) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if ((send_state == SEND_IDLE) && pending) begin
      hold_rho <= reg_rho;
      hold_rb0 <= reg_rb0;
      hold_rb1 <= reg_rb1;
    end
  end

  // ===========================================================================
  // Configuration, core side
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_ack     <= 1'b0;
      config_valid <= 1'b0;
      config_rho   <= '0;
      config_rb0   <= '0;
      config_rb1   <= '0;
      core_active  <= 1'b0;
    end else begin
      core_active <= 1'b1;
      send_ack    <= send_request_core;
      if (send_request_core && !send_ack) begin
        config_valid <= 1'b1;
        config_rho   <= hold_rho;
        config_rb0   <= hold_rb0;
        config_rb1   <= hold_rb1;
      end
    end
  end

  // ===========================================================================
  // Counter reads, register side
  // ===========================================================================

  // A read that meets a core reset completes with 0. The channel is then
  // reused only after the core is back and its acknowledge has fallen.
  read_state_t read_state;
  logic        read_waiting;
  logic [1:0]  read_select;
  logic [15:0] read_hold;
  logic        read_zero;

  assign read_zero = read_waiting && !core_active_seen
                  && ((read_state == READ_IDLE) || (read_state == READ_RECOVER));

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      read_state    <= READ_IDLE;
      read_waiting  <= 1'b0;
      read_request  <= 1'b0;
      counter_done  <= 1'b0;
      counter_value <= '0;
    end else begin
      counter_done <= 1'b0;
      if (counter_request) begin
        read_waiting <= 1'b1;
      end
      if (read_zero) begin
        read_waiting  <= 1'b0;
        counter_done  <= 1'b1;
        counter_value <= '0;
      end
      case (read_state)
        READ_IDLE: begin
          if (read_waiting && core_active_seen) begin
            read_request <= 1'b1;
            read_state   <= READ_WAIT_ACK;
          end
        end
        READ_WAIT_ACK: begin
          if (read_ack_seen) begin
            read_waiting  <= 1'b0;
            read_request  <= 1'b0;
            counter_done  <= 1'b1;
            counter_value <= read_hold;
            read_state    <= READ_WAIT_RELEASE;
          end else if (!core_active_seen) begin
            read_waiting  <= 1'b0;
            read_request  <= 1'b0;
            counter_done  <= 1'b1;
            counter_value <= '0;
            read_state    <= READ_RECOVER;
          end
        end
        READ_WAIT_RELEASE: begin
          if (!read_ack_seen) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          if (core_active_seen && !read_ack_seen) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (counter_request) begin
      read_select <= counter_select;
    end
  end

  // ===========================================================================
  // Counter reads, core side
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_ack  <= 1'b0;
      read_hold <= '0;
    end else begin
      read_ack <= read_request_core;
      if (read_request_core && !read_ack) begin
        case (read_select)
          2'd0:    read_hold <= overrun_count;
          2'd1:    read_hold <= framing_count;
          2'd2:    read_hold <= link_count;
          default: read_hold <= commit_count;
        endcase
      end
    end
  end

endmodule
