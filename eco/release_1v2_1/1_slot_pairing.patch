--- a/rtl/ec_bb.sv
+++ b/rtl/ec_bb.sv
@@ -158,6 +158,7 @@
   logic [3:0] slot_valid;
   logic       tone_write;
   logic       transmit_bad;
+  logic       transmit_overrun;     // this symbol started with L + SYM_DELAY >= 4
 
   assign tone_write = tone_pending && transmit_tone != PAST_LAST_TONE;
 
@@ -168,7 +169,7 @@
       slot_valid <= '0;
       transmit_bad <= 1'b0;
     end else begin
-      transmit_bad <= tone_pending && tone_last && transmit_tone != LAST_TONE;
+      transmit_bad <= tone_pending && tone_last && (transmit_tone != LAST_TONE || transmit_overrun);
       if (tone_pending) begin
         if (transmit_tone == '0)
           slot_valid[transmit_symbol] <= 1'b0;
@@ -247,7 +248,10 @@
   logic [1:0] slot_first;
   logic [2:0] issue_region;
   logic [1:0] issue_slot;
+  logic       slot_first_valid;
   logic       issue_slot_valid;
+  logic       pair_overrun;         // L + SYM_DELAY >= 5
+  logic       pair_lag;             // L + SYM_DELAY <= 0
   logic       receive_short;
   logic       receive_long;
 
@@ -255,8 +259,10 @@
   assign slot_first = receive_symbol - symbol_delay;
   assign issue_region = first_bin ? region_next : region_current;
   assign issue_slot = first_bin ? slot_first : slot_current;
-  assign issue_slot_valid = first_bin ? slot_valid[slot_first] : slot_current_valid;
-  assign issue_active = tone_enable && receive_tone != PAST_LAST_TONE && issue_slot_valid && !clear_running;
+  assign slot_first_valid = slot_valid[slot_first] && !pair_lag;
+  assign issue_slot_valid = first_bin ? slot_first_valid : slot_current_valid;
+  assign issue_active = tone_enable && receive_tone != PAST_LAST_TONE && issue_slot_valid && !clear_running
+                        && !pair_overrun;
   assign issue_adapt = issue_active && tone_adapt && clear_done;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -275,7 +281,7 @@
         if (first_bin) begin
           region_current <= region_next;
           slot_current <= slot_first;
-          slot_current_valid <= slot_valid[slot_first];
+          slot_current_valid <= slot_first_valid;
         end
         if (bin_last) begin
           receive_symbol <= receive_symbol + 2'd1;
@@ -287,6 +293,49 @@
     end
   end
 
+  // SLOT PAIRING
+  // L counts transmit symbols started less receive symbols ended. A start (tone 0 written) falls in
+  // slot B and an end (last bin issued) in slot A, so the two never meet on one edge. The count runs
+  // from -4 to 11 and stays at either end until a bb domain reset. A receive symbol is judged with the
+  // SYM_DELAY that its slot was taken with, receive_symbol - issue_slot, which is SYM_DELAY itself
+  // until the first bin issues.
+  // lead_code holds L + 4 with bit 2 inverted, so that a clear gives L = 0; the spare flops that a
+  // metal-only revision builds it from have a clear and no preset.
+  logic [3:0] lead_code;
+  logic [3:0] lead;                 // L + 4
+  logic [1:0] pair_delay;
+  logic       transmit_start;
+  logic       receive_end;
+  logic       lead_held;
+  logic [4:0] pair_sum;             // L + SYM_DELAY + 4
+  logic       start_overrun;        // L + SYM_DELAY >= 4
+
+  assign lead = lead_code ^ 4'b0100;
+  assign transmit_start = tone_pending && transmit_tone == '0;
+  assign receive_end = issue && bin_last;
+  assign lead_held = lead == 4'd0 || lead == 4'd15;
+  assign pair_delay = receive_symbol - issue_slot;
+  assign pair_sum = {1'b0, lead} + {3'b0, pair_delay};
+  assign pair_overrun = pair_sum >= 5'd9;
+  assign pair_lag = pair_sum <= 5'd4;
+  assign start_overrun = pair_sum >= 5'd8;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      lead_code <= '0;
+    else if (!lead_held && transmit_start)
+      lead_code <= (lead + 4'd1) ^ 4'b0100;
+    else if (!lead_held && receive_end)
+      lead_code <= (lead - 4'd1) ^ 4'b0100;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      transmit_overrun <= 1'b0;
+    else if (transmit_start)
+      transmit_overrun <= start_overrun;
+  end
+
   // CANCELLER
   logic [5:0][31:0] weight_read_data;
   logic [1:0][7:0]  tone_read_data;
--- a/rtl/ec_metal_rev.sv
+++ b/rtl/ec_metal_rev.sv
@@ -6,8 +6,8 @@
   // A metal-only revision moves a bit's net from LO to HI of its own cell. The cells are kept so that
   // no synthesis run that rebuilds plain cells can fold them or merge them into shared ties.
   (* keep *) sky130_fd_sc_hd__conb_1 u_tie_0 (
-    .HI (),
-    .LO (metal_rev[0])
+    .HI (metal_rev[0]),
+    .LO ()
   );
 
   (* keep *) sky130_fd_sc_hd__conb_1 u_tie_1 (
