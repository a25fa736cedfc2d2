--- a/rtl/dpd_controller.sv
+++ b/rtl/dpd_controller.sv
@@ -16,6 +16,7 @@
   output logic                    window,
   output logic                    ser_idle,
   output logic                    pd_active,
+  output logic                    ser_invert,
 
   output logic                    init_req,
   input  logic                    init_ack,
@@ -182,7 +183,8 @@
     .adapt_enable       (adapt_enable),
     .loop_delay_setting (loop_delay_setting),
     .pd_active          (pd_active),
-    .mu_shift           (mu_shift)
+    .mu_shift           (mu_shift),
+    .ser_invert         (ser_invert)
   );
 
   // RING CROSSING
--- a/rtl/dpd_mod_output.sv
+++ b/rtl/dpd_mod_output.sv
@@ -7,6 +7,7 @@
   input  logic [5:0]                         phase,
   input  logic [MOD_UNITS-1:0][MOD_KEEP-1:0] unit_bits,
   input  logic                               ser_idle,
+  input  logic                               ser_invert,
   output logic [7:0]                         ser_data
 );
 
@@ -66,12 +67,19 @@
   end
 
   // PORT REGISTER
-  always_ff @(posedge clk) begin
+  // The lane inversion sits in front of the port register, so ser_data keeps its clock-to-output.
+  logic [7:0] port_byte;
+
+  always_comb begin
     if (!rst_n || ser_idle || !byte_valid) begin
-      ser_data <= SER_IDLE;
+      port_byte = SER_IDLE;
     end else begin
-      ser_data <= byte_data;
+      port_byte = byte_data;
     end
   end
 
+  always_ff @(posedge clk) begin
+    ser_data <= port_byte ^ {8{ser_invert}};
+  end
+
 endmodule
--- a/rtl/dpd_modulator.sv
+++ b/rtl/dpd_modulator.sv
@@ -6,6 +6,7 @@
   input  logic                       rst_n,
   input  logic [PHASES*INTERP_W-1:0] u_data,
   input  logic                       ser_idle,
+  input  logic                       ser_invert,
   output logic [7:0]                 ser_data
 );
 
@@ -49,6 +50,7 @@
     .phase     (phase),
     .unit_bits (unit_bits),
     .ser_idle  (ser_idle),
+    .ser_invert(ser_invert),
     .ser_data  (ser_data)
   );
 
--- a/rtl/dpd_regfile.sv
+++ b/rtl/dpd_regfile.sv
@@ -27,10 +27,11 @@
   output logic                    adapt_enable,
   output logic [LOOP_DELAY_W-1:0] loop_delay_setting,
   output logic                    pd_active,
-  output logic [3:0]              mu_shift
+  output logic [3:0]              mu_shift,
+  output logic                    ser_invert
 );
 
-  localparam logic [31:0] ID_VALUE = 32'hD7D0_0100;
+  localparam logic [31:0] ID_VALUE = 32'hD7D0_0101;
   localparam logic [3:0] MU_SHIFT_RESET = 4'd4;
 
   localparam logic [2:0] INDEX_ID = 3'd0;
@@ -48,12 +49,14 @@
     if (!rst_n) begin
       pd_bypass <= 1'b0;
       adapt_enable <= 1'b0;
+      ser_invert <= 1'b0;
       mu_shift_setting <= MU_SHIFT_RESET;
       loop_delay_setting <= '0;
     end else if (register_write) begin
       if (register_index == INDEX_CTRL) begin
         pd_bypass <= write_data[0];
         adapt_enable <= write_data[1];
+        ser_invert <= write_data[2];
         mu_shift_setting <= write_data[7:4];
       end
       if (register_index == INDEX_LOOP_DELAY) begin
@@ -96,7 +99,7 @@
   always_comb begin
     case (register_index)
       INDEX_ID: read_data = ID_VALUE;
-      INDEX_CTRL: read_data = {24'd0, mu_shift_setting, 2'd0, adapt_enable, pd_bypass};
+      INDEX_CTRL: read_data = {24'd0, mu_shift_setting, 1'b0, ser_invert, adapt_enable, pd_bypass};
       INDEX_STATUS: read_data = status_word;
       INDEX_LOOP_DELAY: read_data = {16'd0, loop_delay_setting};
       INDEX_PASS_ERROR: read_data = last_error;
--- a/rtl/dpd_tx.sv
+++ b/rtl/dpd_tx.sv
@@ -82,6 +82,7 @@
   // CONTROLLER TO REGIONS
   logic        window;
   logic        ser_idle;
+  logic        ser_invert;
   logic        pd_active;
   logic        init_req;
   logic        init_ack;
@@ -163,6 +164,7 @@
     .gate_en_obs     (gate_en_obs),
     .window          (window),
     .ser_idle        (ser_idle),
+    .ser_invert      (ser_invert),
     .pd_active       (pd_active),
     .init_req        (init_req),
     .init_ack        (init_ack),
@@ -263,6 +265,7 @@
     .rst_n           (core_rst_n),
     .u_data          (u_data),
     .ser_idle        (ser_idle),
+    .ser_invert      (ser_invert),
     .ser_data        (ser_data)
   );
 
