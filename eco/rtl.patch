diff -ru a/rtl/common/meq_pkg.sv b/rtl/common/meq_pkg.sv
--- a/rtl/common/meq_pkg.sv
+++ b/rtl/common/meq_pkg.sv
@@ -109,9 +109,11 @@
   localparam logic [5:0] REG_EXCESS    = 6'h05;
   localparam logic [5:0] REG_LINK      = 6'h06;
   localparam logic [5:0] REG_COMMITS   = 6'h07;
+  localparam logic [5:0] REG_FUSION    = 6'h08;
 
-  localparam logic [31:0] IDENTITY_VALUE = 32'h4D45_5101;
+  localparam logic [31:0] IDENTITY_VALUE = 32'h4D45_5102;
   localparam logic [15:0] RHO_RESET      = 16'h0100;
   localparam logic [8:0]  RB_RESET       = 9'd273;
+  localparam logic [3:0]  FUSION_RESET   = 4'hF;
 
 endpackage
diff -ru a/rtl/top/meq_config_sync.sv b/rtl/top/meq_config_sync.sv
--- a/rtl/top/meq_config_sync.sv
+++ b/rtl/top/meq_config_sync.sv
@@ -12,6 +12,7 @@
   input  logic [RHO_BITS-1:0]  reg_rho,
   input  logic [RB_BITS-1:0]   reg_rb0,
   input  logic [RB_BITS-1:0]   reg_rb1,
+  input  logic [CLUSTERS-1:0]  reg_fusion,
   output logic                 change_pending,
   output logic                 core_in_reset,
   output logic                 core_configured,
@@ -27,6 +28,7 @@
   output logic [RHO_BITS-1:0]  config_rho,
   output logic [RB_BITS-1:0]   config_rb0,
   output logic [RB_BITS-1:0]   config_rb1,
+  output logic [CLUSTERS-1:0]  config_fusion,
   input  logic [15:0]          overrun_count,
   input  logic [15:0]          framing_count,
   input  logic [15:0]          link_count,
@@ -84,6 +86,7 @@
   logic [RHO_BITS-1:0] hold_rho;
   logic [RB_BITS-1:0]  hold_rb0;
   logic [RB_BITS-1:0]  hold_rb1;
+  logic [CLUSTERS-1:0] hold_fusion;
   logic                resend;
 
   assign resend         = core_active_seen && !configured_seen && (send_state == SEND_IDLE);
@@ -125,7 +128,8 @@
     if ((send_state == SEND_IDLE) && pending) begin
       hold_rho <= reg_rho;
       hold_rb0 <= reg_rb0;
-      hold_rb1 <= reg_rb1;
+      hold_rb1    <= reg_rb1;
+      hold_fusion <= reg_fusion;
     end
   end
 
@@ -139,8 +143,9 @@
       config_valid <= 1'b0;
       config_rho   <= '0;
       config_rb0   <= '0;
-      config_rb1   <= '0;
-      core_active  <= 1'b0;
+      config_rb1    <= '0;
+      config_fusion <= '0;
+      core_active   <= 1'b0;
     end else begin
       core_active <= 1'b1;
       send_ack    <= send_request_core;
@@ -148,7 +153,8 @@
         config_valid <= 1'b1;
         config_rho   <= hold_rho;
         config_rb0   <= hold_rb0;
-        config_rb1   <= hold_rb1;
+        config_rb1    <= hold_rb1;
+        config_fusion <= hold_fusion;
       end
     end
   end
diff -ru a/rtl/top/meq_normalizer.sv b/rtl/top/meq_normalizer.sv
--- a/rtl/top/meq_normalizer.sv
+++ b/rtl/top/meq_normalizer.sv
@@ -11,6 +11,9 @@
   input  logic                                clk,
   input  logic                                reset_n,
 
+  // Partitions that take part in the fusion
+  input  logic [CLUSTERS-1:0]                 fusion_enable,
+
   // Variance reports from the partitions
   input  logic [CLUSTERS-1:0]                 var_valid,
   input  logic [CLUSTERS*SUBBAND_BITS-1:0]    var_subband,
@@ -123,8 +126,9 @@
   // eight sums, and the variances again. The second pass over the variances
   // gives each I_c once more, in the order of the weights, so the 32 values
   // need not be stored.
-  logic       engine_busy;
-  logic       engine_slot;
+  logic                engine_busy;
+  logic                engine_slot;
+  logic [CLUSTERS-1:0] engine_enable;
   logic       engine_start;
   logic       fill_slot;
   logic       weight_last;
@@ -255,9 +259,19 @@
     end
   end
 
+  // The enable is taken once per subband, so both passes over the
+  // variances see one value even when the register changes meanwhile.
+  always_ff @(posedge clk) begin
+    if (engine_start) begin
+      engine_enable <= fusion_enable;
+    end
+  end
+
   always_ff @(posedge clk) begin
     inverse_index <= result_entry;
-    if (recip_out_shift >= 5'd5) begin
+    if (!engine_enable[result_entry[1:0]]) begin
+      inverse_value <= '0;
+    end else if (recip_out_shift >= 5'd5) begin
       inverse_value <= 29'(recip_out_mantissa) << (recip_out_shift - 5'd5);
     end else begin
       inverse_value <= 29'(recip_out_mantissa) >> (5'd5 - recip_out_shift);
diff -ru a/rtl/top/meq_register_port.sv b/rtl/top/meq_register_port.sv
--- a/rtl/top/meq_register_port.sv
+++ b/rtl/top/meq_register_port.sv
@@ -23,6 +23,7 @@
   output logic [RHO_BITS-1:0]         config_rho,
   output logic [RB_BITS-1:0]          config_rb0,
   output logic [RB_BITS-1:0]          config_rb1,
+  output logic [CLUSTERS-1:0]         config_fusion,
   input  logic                        change_pending,
   input  logic                        core_in_reset,
   input  logic                        core_configured,
@@ -91,6 +92,7 @@
       REG_RHO:      read_value = 32'(config_rho);
       REG_CARRIER:  read_value = {7'd0, config_rb1, 7'd0, config_rb0};
       REG_STATUS:   read_value = {29'd0, core_configured, core_in_reset, change_pending};
+      REG_FUSION:   read_value = 32'(config_fusion);
       default:      read_value = '0;
     endcase
   end
@@ -99,8 +101,9 @@
     if (!reg_reset_n) begin
       config_rho  <= RHO_RESET;
       config_rb0  <= RB_RESET;
-      config_rb1  <= RB_RESET;
-      config_send <= 1'b0;
+      config_rb1    <= RB_RESET;
+      config_fusion <= FUSION_RESET;
+      config_send   <= 1'b0;
     end else begin
       config_send <= 1'b0;
       if (access && pin_write && (pin_address == REG_RHO)) begin
@@ -112,6 +115,10 @@
         config_rb1  <= clamp_rb(pin_data[16 +: RB_BITS], RB_BITS'(0));
         config_send <= 1'b1;
       end
+      if (access && pin_write && (pin_address == REG_FUSION)) begin
+        config_fusion <= pin_data[CLUSTERS-1:0];
+        config_send   <= 1'b1;
+      end
     end
   end
 
diff -ru a/rtl/top/meq_top.sv b/rtl/top/meq_top.sv
--- a/rtl/top/meq_top.sv
+++ b/rtl/top/meq_top.sv
@@ -78,6 +78,7 @@
   logic [RHO_BITS-1:0] reg_rho;
   logic [RB_BITS-1:0]  reg_rb0;
   logic [RB_BITS-1:0]  reg_rb1;
+  logic [CLUSTERS-1:0] reg_fusion;
   logic                change_pending;
   logic                core_in_reset;
   logic                core_configured;
@@ -90,6 +91,7 @@
   logic [RHO_BITS-1:0] config_rho;
   logic [RB_BITS-1:0]  config_rb0;
   logic [RB_BITS-1:0]  config_rb1;
+  logic [CLUSTERS-1:0] config_fusion;
   logic [15:0]         overrun_count;
   logic [15:0]         framing_count;
   logic [15:0]         link_count;
@@ -110,6 +112,7 @@
     .config_rho      (reg_rho),
     .config_rb0      (reg_rb0),
     .config_rb1      (reg_rb1),
+    .config_fusion   (reg_fusion),
     .change_pending  (change_pending),
     .core_in_reset   (core_in_reset),
     .core_configured (core_configured),
@@ -126,6 +129,7 @@
     .reg_rho         (reg_rho),
     .reg_rb0         (reg_rb0),
     .reg_rb1         (reg_rb1),
+    .reg_fusion      (reg_fusion),
     .change_pending  (change_pending),
     .core_in_reset   (core_in_reset),
     .core_configured (core_configured),
@@ -139,6 +143,7 @@
     .config_rho      (config_rho),
     .config_rb0      (config_rb0),
     .config_rb1      (config_rb1),
+    .config_fusion   (config_fusion),
     .overrun_count   (overrun_count),
     .framing_count   (framing_count),
     .link_count      (link_count),
@@ -250,6 +255,7 @@
   ) u_normalizer (
     .clk           (clk),
     .reset_n       (reset_n),
+    .fusion_enable (config_fusion),
     .var_valid     (cl_var_valid),
     .var_subband   (cl_var_subband),
     .var_layer     (cl_var_layer),
