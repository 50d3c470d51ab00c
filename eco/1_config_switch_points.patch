--- a/rtl/ec_fir.sv
+++ b/rtl/ec_fir.sv
@@ -38,16 +38,27 @@
 
   // SWEEP STAGES
   // stage_q[i] is high in the cycle after edge e+i of the ADC word sampled at edge e.
+  // Every configuration field of a sweep is taken at edge e+1 and travels with the sweep.
   logic [8:1] stage_q;
   logic [3:1] adapt_q;
+  logic [8:1] enable_q;             // FIR_EN of the sweep in each stage
+  logic [3:0] mu_q;                 // FIR_MU of the newest sweep
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage_q <= '0;
       adapt_q <= '0;
+      enable_q <= '0;
     end else begin
       stage_q <= {stage_q[7:1], adc_valid};
       adapt_q <= {adapt_q[2:1], adc_valid && adapt_allowed};
+      enable_q <= {enable_q[7:1], adc_valid && fir_enable};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (adc_valid) begin
+      mu_q <= fir_mu;
     end
   end
 
@@ -153,7 +164,7 @@
   for (genvar quarter = 0; quarter < 4; quarter++) begin : g_step
     always_ff @(posedge clk) begin
       if (stage_q[1]) begin
-        step[quarter] <= sample >>> fir_mu;
+        step[quarter] <= sample >>> mu_q;
       end
     end
   end
@@ -265,7 +276,7 @@
   assign estimate_wide = accumulator_q[31:10];
 
   always_comb begin
-    if (!fir_enable) begin
+    if (!enable_q[8]) begin
       estimate_next = '0;
     end else if (estimate_wide > 22'sd32767) begin
       estimate_next = 16'sh7fff;
--- a/rtl/ec_replica.sv
+++ b/rtl/ec_replica.sv
@@ -146,18 +146,22 @@
   end
 
   // REPLICA PORT REGISTER
+  // REP_EN is taken with the transmit word and travels with it to the port register.
   logic [4:0] valid_q;
+  logic [4:0] enable_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       valid_q <= '0;
+      enable_q <= '0;
       rep_strobe <= 1'b0;
       rep_word <= '0;
     end else begin
       valid_q <= {valid_q[3:0], tx_load};
+      enable_q <= {enable_q[3:0], tx_load && rep_enable};
       rep_strobe <= valid_q[4];
       if (valid_q[4]) begin
-        rep_word <= rep_enable ? replica_q : '0;
+        rep_word <= enable_q[4] ? replica_q : '0;
       end
     end
   end
--- a/rtl/ec_tone.sv
+++ b/rtl/ec_tone.sv
@@ -43,6 +43,7 @@
   logic        read_tone_macro;
   logic        read_active;
   logic        read_adapt;
+  logic [3:0]  read_mu;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -55,6 +56,7 @@
       read_tone_macro <= 1'b0;
       read_active <= 1'b0;
       read_adapt <= 1'b0;
+      read_mu <= '0;
     end else begin
       read_valid <= issue;
       if (issue) begin
@@ -66,6 +68,7 @@
         read_tone_macro <= bin_tone_macro;
         read_active <= bin_active;
         read_adapt <= bin_adapt;
+        read_mu <= tone_mu;
       end
     end
   end
@@ -80,6 +83,7 @@
   logic [2:0]  cancel_region;
   logic        cancel_active;
   logic        cancel_adapt;
+  logic [3:0]  cancel_mu;
   logic [31:0] cancel_weight;
   logic [7:0]  cancel_symbol;
 
@@ -103,6 +107,7 @@
       cancel_region <= '0;
       cancel_active <= 1'b0;
       cancel_adapt <= 1'b0;
+      cancel_mu <= '0;
       cancel_weight <= '0;
       cancel_symbol <= '0;
     end else begin
@@ -115,6 +120,7 @@
         cancel_region <= read_region;
         cancel_active <= read_active;
         cancel_adapt <= read_adapt;
+        cancel_mu <= read_mu;
       end
       if (read_valid && read_active) begin
         cancel_weight <= read_weight;
@@ -146,6 +152,7 @@
   logic [2:0]         estimate_region;
   logic               estimate_active;
   logic               estimate_adapt;
+  logic [3:0]         estimate_mu;
   logic [31:0]        estimate_weight;
   logic [7:0]         estimate_symbol;
   logic signed [20:0] estimate_re_total;
@@ -161,6 +168,7 @@
       estimate_region <= '0;
       estimate_active <= 1'b0;
       estimate_adapt <= 1'b0;
+      estimate_mu <= '0;
       estimate_weight <= '0;
       estimate_symbol <= '0;
       estimate_re_total <= '0;
@@ -177,6 +185,7 @@
         estimate_adapt <= cancel_adapt;
       end
       if (cancel_valid && cancel_adapt) begin
+        estimate_mu <= cancel_mu;
         estimate_weight <= cancel_weight;
         estimate_symbol <= cancel_symbol;
       end
@@ -218,6 +227,7 @@
   logic [15:0] error_im;
   logic [8:0]  error_tone;
   logic [2:0]  error_region;
+  logic [3:0]  error_mu;
   logic [31:0] error_weight;
   logic [7:0]  error_symbol;
 
@@ -228,6 +238,7 @@
       error_im <= '0;
       error_tone <= '0;
       error_region <= '0;
+      error_mu <= '0;
       error_weight <= '0;
       error_symbol <= '0;
     end else begin
@@ -237,6 +248,7 @@
         error_im <= cancelled_im;
         error_tone <= estimate_tone;
         error_region <= estimate_region;
+        error_mu <= estimate_mu;
         error_weight <= estimate_weight;
         error_symbol <= estimate_symbol;
       end
@@ -263,6 +275,7 @@
   logic signed [20:0] update_im;
   logic [8:0]         update_tone;
   logic [2:0]         update_region;
+  logic [3:0]         update_mu;
   logic [31:0]        update_weight;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -272,6 +285,7 @@
       update_im <= '0;
       update_tone <= '0;
       update_region <= '0;
+      update_mu <= '0;
       update_weight <= '0;
     end else begin
       update_valid <= error_valid;
@@ -280,6 +294,7 @@
         update_im <= correlation_im;
         update_tone <= error_tone;
         update_region <= error_region;
+        update_mu <= error_mu;
         update_weight <= error_weight;
       end
     end
@@ -304,8 +319,8 @@
     end else begin
       step_valid <= update_valid;
       if (update_valid) begin
-        step_re <= update_re >>> tone_mu;
-        step_im <= update_im >>> tone_mu;
+        step_re <= update_re >>> update_mu;
+        step_im <= update_im >>> update_mu;
         step_tone <= update_tone;
         step_region <= update_region;
         step_weight <= update_weight;
