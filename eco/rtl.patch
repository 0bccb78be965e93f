--- a/rtl/pwm_bank.sv
+++ b/rtl/pwm_bank.sv
@@ -7,6 +7,8 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_pins_n,
+  input  logic        soft_rst,
   input  logic        duty_valid,
   input  logic [4:0]  duty_coil,
   input  logic [10:0] duty_value,
@@ -93,18 +95,27 @@
 
   // A pin that changed in the cycle before keeps its level for one more
   // cycle. Every level then lasts two cycles, which the output multicycle
-  // constraint relies on.
+  // constraint relies on. The output registers follow rst_n alone, so that
+  // a core soft reset takes the pins low through the same rule.
   logic [11:0] changed;
   logic [11:0] level_next;
 
+  // The soft reset clears the registers above at an untimed point of the
+  // cycle, through their asynchronous clear. The pulse itself masks the gate
+  // copy from the first cycle on, so no cleared value reaches the output
+  // registers while it is held.
+  logic gate_open;
+
+  assign gate_open = soft_rst ? 1'b0 : gate_near;
+
   always_comb begin
     for (int ch = 0; ch < CHANNELS; ch++) begin
-      level_next[ch] = changed[ch] ? pwm[ch] : (gate_near & (carrier < active[ch]));
+      level_next[ch] = changed[ch] ? pwm[ch] : (gate_open & (carrier < active[ch]));
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge rst_pins_n) begin
+    if (!rst_pins_n) begin
       pwm     <= 12'd0;
       changed <= 12'd0;
     end else begin
--- a/rtl/scc_core.sv
+++ b/rtl/scc_core.sv
@@ -475,6 +475,8 @@
       ) u_pwm_bank (
         .clk        (clk),
         .rst_n      (rst_dp_n),
+        .rst_pins_n (rst_core_n),
+        .soft_rst   (core_soft_rst),
         .duty_valid (duty_valid),
         .duty_coil  (duty_coil),
         .duty_value (duty_value),
