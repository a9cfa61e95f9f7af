// -----------------------------------------------------------------------------
// meq_register_port.sv  Request/acknowledge port and register file
// -----------------------------------------------------------------------------

module meq_register_port
  import meq_pkg::*;
(
  input  logic                        clk_reg,
  input  logic                        rst_reg_n,
  input  logic                        test_mode,

  // Pins
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [REG_ADDRESS_BITS-1:0] reg_address,
  input  logic [REG_DATA_BITS-1:0]    reg_write_data,
  output logic                        reg_ack,
  output logic [REG_DATA_BITS-1:0]    reg_read_data,

  // Configuration and status
  output logic                        reg_reset_n,
  output logic                        config_send,
  output logic [RHO_BITS-1:0]         config_rho,
  output logic [RB_BITS-1:0]          config_rb0,
  output logic [RB_BITS-1:0]          config_rb1,
  input  logic                        change_pending,
  input  logic                        core_in_reset,
  input  logic                        core_configured,

  // Core counters
  output logic                        counter_request,
  output logic [1:0]                  counter_select,
  input  logic                        counter_done,
  input  logic [15:0]                 counter_value
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_COUNTER,
    PORT_ACK
  } port_state_t;

  meq_reset_sync u_reset_sync (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  // ===========================================================================
  // Pin registers
  // ===========================================================================

  logic                        pin_request;
  logic                        pin_write;
  logic [REG_ADDRESS_BITS-1:0] pin_address;
  logic [REG_DATA_BITS-1:0]    pin_data;

  always_ff @(posedge clk_reg) begin
    pin_request <= reg_req;
    pin_write   <= reg_write;
    pin_address <= reg_address;
    pin_data    <= reg_write_data;
  end

  // ===========================================================================
  // Register file
  // ===========================================================================

  function automatic logic [RB_BITS-1:0] clamp_rb(logic [RB_BITS-1:0] value, logic [RB_BITS-1:0] low);
    if (value < low) begin
      return low;
    end
    if (value > RB_RESET) begin
      return RB_RESET;
    end
    return value;
  endfunction

  port_state_t              state;
  logic                     access;
  logic [REG_DATA_BITS-1:0] read_value;
  logic                     counter_address;

  assign access          = (state == PORT_IDLE) && pin_request;
  assign counter_address = pin_address[REG_ADDRESS_BITS-1:2] == 4'd1;

  always_comb begin
    case (pin_address)
      REG_IDENTITY: read_value = IDENTITY_VALUE;
      REG_RHO:      read_value = 32'(config_rho);
      REG_CARRIER:  read_value = {7'd0, config_rb1, 7'd0, config_rb0};
      REG_STATUS:   read_value = {29'd0, core_configured, core_in_reset, change_pending};
      default:      read_value = '0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      config_rho  <= RHO_RESET;
      config_rb0  <= RB_RESET;
      config_rb1  <= RB_RESET;
      config_send <= 1'b0;
    end else begin
      config_send <= 1'b0;
      if (access && pin_write && (pin_address == REG_RHO)) begin
        config_rho  <= pin_data[RHO_BITS-1:0];
        config_send <= 1'b1;
      end
      if (access && pin_write && (pin_address == REG_CARRIER)) begin
        config_rb0  <= clamp_rb(pin_data[RB_BITS-1:0], RB_BITS'(1));
        config_rb1  <= clamp_rb(pin_data[16 +: RB_BITS], RB_BITS'(0));
        config_send <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Handshake
  // ===========================================================================

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      state           <= PORT_IDLE;
      reg_ack         <= 1'b0;
      reg_read_data   <= '0;
      counter_request <= 1'b0;
    end else begin
      counter_request <= 1'b0;
      case (state)
        PORT_IDLE: begin
          if (access && !pin_write && counter_address) begin
            counter_request <= 1'b1;
            state           <= PORT_COUNTER;
          end else if (access) begin
            reg_ack       <= 1'b1;
            reg_read_data <= pin_write ? '0 : read_value;
            state         <= PORT_ACK;
          end
        end
        PORT_COUNTER: begin
          if (counter_done) begin
            reg_ack       <= 1'b1;
            reg_read_data <= 32'(counter_value);
            state         <= PORT_ACK;
          end
        end
        default: begin
          if (!pin_request) begin
            reg_ack       <= 1'b0;
            reg_read_data <= '0;
            state         <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (access) begin
      counter_select <= pin_address[1:0];
    end
  end

endmodule
