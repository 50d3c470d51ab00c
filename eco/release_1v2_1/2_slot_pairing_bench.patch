--- a/design.json
+++ b/design.json
@@ -65,18 +65,18 @@
     "seconds": 4,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +seed=1",
-      "+test=restart +seed=2",
-      "+test=resets +seed=3",
-      "+test=symbols +seed=4",
-      "+test=regions +seed=5",
-      "+test=windows +seed=6",
-      "+test=restart +seed=7",
-      "+test=resets +seed=8",
-      "+test=clear_smp_stops +seed=9 +limit_us=5000",
-      "+test=swap_stops +seed=10",
-      "+test=clear_bb_stops +seed=11 +limit_us=5000",
-      "+test=short_symbols +seed=12"
+      "+test=workload +seed=1 +metal_rev=1",
+      "+test=restart +seed=2 +metal_rev=1",
+      "+test=resets +seed=3 +metal_rev=1",
+      "+test=symbols +seed=4 +metal_rev=1",
+      "+test=regions +seed=5 +metal_rev=1",
+      "+test=windows +seed=6 +metal_rev=1",
+      "+test=restart +seed=7 +metal_rev=1",
+      "+test=resets +seed=8 +metal_rev=1",
+      "+test=clear_smp_stops +seed=9 +limit_us=5000 +metal_rev=1",
+      "+test=swap_stops +seed=10 +metal_rev=1",
+      "+test=clear_bb_stops +seed=11 +limit_us=5000 +metal_rev=1",
+      "+test=short_symbols_pairing +seed=12 +limit_us=6500 +metal_rev=1"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/ec_model_pkg.sv
+++ b/model/ec_model_pkg.sv
@@ -7,6 +7,8 @@
   localparam int REPLICA_TAPS = 8;
   localparam int SIGN_DEPTH = 23;
   localparam int ESTIMATE_DELAY = 3;
+  localparam int LEAD_LOW = -4;
+  localparam int LEAD_HIGH = 11;
 
   // ARITHMETIC
   function automatic longint sat(longint value, int bits);
@@ -411,9 +413,21 @@
     bit cancelled;                      // the last bin was cancelled by a weight
     int unknown_reads;
 
+    int lead;                           // L, transmit symbols started less receive symbols ended
+    int rx_delay;                       // SYM_DELAY taken by the first bin of the receive symbol in progress
+    bit tx_overrun;                     // the transmit symbol in progress started with S >= 4
+    bit rx_lagging;                     // the receive symbol in progress started with S <= 0
+    bit bin_overrun;                    // the last bin issued with S >= 5
+    longint overrun_bins;
+    longint lagging_symbols;
+    longint overrun_tx_symbols;
+
     function new();
       foreach (w_known[r, k]) w_known[r][k] = 0;
       foreach (x_image[m, a]) x_image[m][a] = 0;
+      overrun_bins = 0;
+      lagging_symbols = 0;
+      overrun_tx_symbols = 0;
       power_on();
     endfunction
 
@@ -438,6 +452,11 @@
       rx_region = region;
       rx_slot = 0;
       rx_slot_valid = 0;
+      lead = 0;
+      rx_delay = 0;
+      tx_overrun = 0;
+      rx_lagging = 0;
+      bin_overrun = 0;
     endfunction
 
     function void set_config(bit [31:0] value);
@@ -459,6 +478,32 @@
       clear_done = 1;
     endfunction
 
+    // SLOT PAIRING
+    // Receive symbol r reads the slot of transmit symbol r - SYM_DELAY, which is only there while
+    // S = L + SYM_DELAY is 1 to 4. L moves as a transmit symbol starts (tone 0 written in slot B) and
+    // as a receive symbol ends (last bin issued in slot A). The callers keep those events in the order
+    // of their edges, and the two never share one.
+    // Inside a receive symbol S takes the SYM_DELAY that its first bin took, as its slot does. Between
+    // symbols, and for the first bin, it takes the field as written.
+    function int pairing();
+      return lead + (rx_index == 0 ? sym_delay : rx_delay);
+    endfunction
+
+    function bit pairing_acted();
+      return overrun_bins > 0 || lagging_symbols > 0 || overrun_tx_symbols > 0;
+    endfunction
+
+    // Once at either end the count stays there until a bb domain reset.
+    function void step_lead(int step);
+      if (lead == LEAD_LOW || lead == LEAD_HIGH) return;
+      lead += step;
+    endfunction
+
+    function string pairing_counts();
+      return $sformatf("overrun bins %0d, lagging symbols %0d, overrun transmit symbols %0d", overrun_bins,
+                       lagging_symbols, overrun_tx_symbols);
+    endfunction
+
     function int x_macro(int slot);
       return slot / 2;
     endfunction
@@ -467,12 +512,18 @@
       return (slot % 2) * 512 + tone;
     endfunction
 
+    // Called at the edge that writes the tone, one after its transfer.
     function void tone(bit [7:0] data, bit last);
-      if (tx_index == 0) slot_valid[tx_symbol] = 0;
+      if (tx_index == 0) begin
+        slot_valid[tx_symbol] = 0;
+        tx_overrun = pairing() >= 4;
+        if (tx_overrun) overrun_tx_symbols++;
+        step_lead(1);
+      end
       if (tx_index < TONES) x_image[x_macro(tx_symbol)][x_address(tx_symbol, tx_index)] = data;
       if (last) begin
         if (tx_index == TONES - 1) slot_valid[tx_symbol] = 1;
-        else bad_tx_symbols++;
+        if (tx_index != TONES - 1 || tx_overrun) bad_tx_symbols++;
         tx_symbol = (tx_symbol + 1) % 4;
         tx_index = 0;
       end else begin
@@ -480,7 +531,7 @@
       end
     endfunction
 
-    // Returns the output bin {re, im} for one accepted input bin.
+    // Returns the output bin {re, im} for one input bin, called at the edge at which it issues.
     function bit [31:0] receive(longint bin_re, longint bin_im, bit last);
       longint out_re;
       longint out_im;
@@ -496,12 +547,17 @@
       if (rx_index == 0) begin
         rx_region = region;
         rx_slot = (rx_symbol - sym_delay + 4) % 4;
-        rx_slot_valid = slot_valid[rx_slot];
+        rx_delay = sym_delay;
+        rx_lagging = pairing() <= 0;
+        if (rx_lagging) lagging_symbols++;
+        rx_slot_valid = slot_valid[rx_slot] && !rx_lagging;
       end
+      bin_overrun = pairing() >= 5;
+      if (bin_overrun) overrun_bins++;
 
       out_re = bin_re;
       out_im = bin_im;
-      cancelled = tone_en && rx_index < TONES && rx_slot_valid;
+      cancelled = tone_en && rx_index < TONES && rx_slot_valid && !bin_overrun;
       if (cancelled) begin
         x = x_image[x_macro(rx_slot)][x_address(rx_slot, rx_index)];
         x_i = signed_field(x, 4, 4);
@@ -526,6 +582,7 @@
         if (rx_index > TONES - 1) long_symbols++;
         rx_symbol = (rx_symbol + 1) % 4;
         rx_index = 0;
+        step_lead(-1);
       end else begin
         rx_index++;
       end
@@ -564,7 +621,11 @@
           && rx_slot_valid == other.rx_slot_valid && tx_symbol == other.tx_symbol
           && tx_index == other.tx_index && region == other.region && clear_done == other.clear_done
           && short_symbols == other.short_symbols && long_symbols == other.long_symbols
-          && bad_tx_symbols == other.bad_tx_symbols && bin_count == other.bin_count;
+          && bad_tx_symbols == other.bad_tx_symbols && bin_count == other.bin_count
+          && lead == other.lead && rx_delay == other.rx_delay && tx_overrun == other.tx_overrun
+          && rx_lagging == other.rx_lagging
+          && overrun_bins == other.overrun_bins && lagging_symbols == other.lagging_symbols
+          && overrun_tx_symbols == other.overrun_tx_symbols;
     endfunction
 
     // BB_STATE fields that the model predicts: flags and counters
--- a/tb/fordyce_ec_tb.sv
+++ b/tb/fordyce_ec_tb.sv
@@ -183,6 +183,7 @@
   bit             bb_change_open = 0;
   bit             bb_change_region = 0;
   bit [31:0]      bb_change_value = 0;
+  longint         bb_change_edge = 0;     // transfers up to this edge were seen before the change opened
   longint         bb_base_bin = 0;
   int             bb_least_misses = 0;
   int             most_alternatives = 0;
@@ -600,6 +601,26 @@
   longint       echo_re[TONES] = '{default: 0};
   longint       echo_im[TONES] = '{default: 0};
 
+  // ISSUE ORDER
+  // The slot pairing count moves at the slot B edge that writes tone 0 and at the slot A edge at which
+  // a last bin issues, so the model takes tones and bins in the order of those edges. A bin in the port
+  // register has issued at the slot A edge before the first slot B with bb_bin_in_ready high, and tones
+  // written until then wait for it.
+  bit           bin_waiting = 0;
+  bin_item_t    waiting_bin;
+  longint       waiting_edge = 0;  // transfer edge of the waiting bin
+  tone_item_t   held_tones[$];
+  longint       held_tone_edges[$];  // write edges
+
+  // PAIRING CONTROL
+  bit           free_pairing = 0;  // the run drives its own lead, overruns and lags included
+  bit           hold_first_tone = 0;
+  longint       tone_release_edge = -1;  // edge from which a held first tone may transfer
+  int           anchor_symbol = -1;  // receive symbol whose last bin places the next first tone
+  int           anchor_offset = 0;  // edges from the issue of that bin to the tone transfer
+  longint       anchor_issue_edge = -1;
+  longint       anchor_tone_edge = -1;
+
   bit           recording_bins = 0;
   longint       window_bins[$];  // transfer edges of the bins while recording
   bit           measuring_bins = 0;
@@ -655,7 +676,7 @@
     length = next_length(rx_plan);
     if (length == 0) return;
     source = rx_generated - bb_model.sym_delay;
-    while (source >= tx_generated && (bb_continuous || tx_plan.size() > 0)) generate_tx_symbol();
+    while (!free_pairing && source >= tx_generated && (bb_continuous || tx_plan.size() > 0)) generate_tx_symbol();
     for (int k = 0; k < length; k++) begin
       if (source >= 0 && source < tx_generated && k < TONES && k < tx_length[source]) begin
         x_i = signed_field(tx_store[source * 1024 + k], 4, 4);
@@ -677,8 +698,10 @@
     rx_generated++;
   endfunction
 
-  function automatic bit tone_allowed(tone_item_t item);
+  function automatic bit tone_allowed(tone_item_t item, longint at_edge);
     if (!bb_traffic || !bb_ready || in_power_on) return 0;
+    if (item.first && hold_first_tone && (tone_release_edge < 0 || at_edge < tone_release_edge)) return 0;
+    if (free_pairing) return 1;
     if (item.first && item.symbol - 4 + bb_model.sym_delay >= 0 &&
         rx_output_symbols < item.symbol - 3 + bb_model.sym_delay) return 0;
     return 1;
@@ -687,6 +710,7 @@
   function automatic bit bin_allowed(bin_item_t item);
     if (!bb_traffic || bins_paused || !bb_ready || in_power_on) return 0;
     if (item.first && hold_first_bin) return 0;
+    if (free_pairing) return 1;
     if (item.first && item.symbol - bb_model.sym_delay >= 0 &&
         tx_accepted_symbols < item.symbol - bb_model.sym_delay + 1) return 0;
     // a short symbol also waits for the transmit symbol of the next one, so that the two run back to back
@@ -695,26 +719,58 @@
     return 1;
   endfunction
 
-  function automatic void accept_tone();
+  function automatic void accept_tone(longint at_edge);
     tone_item_t item;
     item = tone_queue.pop_front();
-    model_tone(item.data, item.last);
+    if (bin_waiting) begin
+      held_tones.push_back(item);
+      held_tone_edges.push_back(at_edge + 1);
+    end else begin
+      model_tone(item.data, item.last);
+    end
+    if (item.first && hold_first_tone) begin
+      anchor_tone_edge = at_edge;
+      tone_release_edge = -1;
+    end
     if (item.last) tx_accepted_symbols++;
     tones_sent++;
   endfunction
 
+  // With the anchor set, the second last bin of its symbol places the held first tone.
   function automatic void accept_bin(longint at_edge);
     bin_item_t item;
-    output_item_t expected;
     item = bin_queue.pop_front();
     if (recording_bins) window_bins.push_back(at_edge);
+    if (item.symbol == anchor_symbol && rx_bin_index == item.length - 2)
+      tone_release_edge = at_edge + 3 + anchor_offset;
+    waiting_bin = item;
+    waiting_edge = at_edge;
+    bin_waiting = 1;
+    rx_bin_index = item.last ? 0 : rx_bin_index + 1;
+  endfunction
+
+  function automatic void release_held_tones(longint before_edge);
+    tone_item_t item;
+    while (held_tones.size() > 0 && held_tone_edges[0] < before_edge) begin
+      item = held_tones.pop_front();
+      void'(held_tone_edges.pop_front());
+      model_tone(item.data, item.last);
+    end
+  endfunction
+
+  // The switch point of a bin is still its transfer edge.
+  function automatic void issue_bin(longint issue_edge);
+    output_item_t expected;
+    release_held_tones(issue_edge);
+    bin_waiting = 0;
     expected.index = bb_model.bin_count;
-    expected.value = model_receive(item.re, item.im, item.last, item.first, at_edge);
-    expected.last = item.last;
+    expected.value = model_receive(waiting_bin.re, waiting_bin.im, waiting_bin.last, waiting_bin.first, waiting_edge);
+    expected.last = waiting_bin.last;
     expected.cancelled = bb_model.cancelled;
-    expected.symbol = item.symbol;
+    expected.symbol = waiting_bin.symbol;
     output_queue.push_back(expected);
-    rx_bin_index = item.last ? 0 : rx_bin_index + 1;
+    if (waiting_bin.last && waiting_bin.symbol == anchor_symbol) anchor_issue_edge = issue_edge;
+    release_held_tones(issue_edge + 2);
   endfunction
 
   function automatic void check_output_bin(longint at_edge);
@@ -753,9 +809,12 @@
     end
   endfunction
 
+  longint bb_step_edge = 0;  // edge of the transfers last seen
+
   function automatic void bb_step();
     longint at_edge;
     at_edge = bb_edge + 1;
+    bb_step_edge = at_edge;
     if (in_power_on) begin
       bb_tone_valid = 0;
       bb_bin_in_valid = 0;
@@ -767,6 +826,13 @@
     if (pwr_bb_stopped === 1'b1 && (bb_bin_in_ready === 1'b1 || bb_tone_ready === 1'b1))
       fail($sformatf("bb_bin_in_ready %b, bb_tone_ready %b while pwr_bb_stopped is high", bb_bin_in_ready, bb_tone_ready));
 
+    // issue of the bin in the port register
+    // Once a stop is requested the ports can close before bb_bin_in_ready shows the issue. The bin is
+    // then taken to issue at the next slot A edge, since the outputs are no longer held back.
+    if (bin_waiting && at_edge >= waiting_edge + 2 && (at_edge - waiting_edge) % 2 == 0
+        && (bb_bin_in_ready === 1'b1 || !bb_ready))
+      issue_bin(at_edge - 1);
+
     // readies for the coming edge, then the output transfers
     bb_bin_out_ready = bb_ready && ($urandom_range(99) < out_ready_percent || !bb_traffic);
     if (!bb_ready) bb_bin_out_ready = 1;
@@ -779,7 +845,7 @@
     while (bin_queue.size() < 2 && (bb_continuous || rx_plan.size() > 0)) generate_rx_symbol();
     if (!tone_offered) begin
       bb_tone_valid = 0;
-      if (tone_queue.size() > 0 && tone_allowed(tone_queue[0])) begin
+      if (tone_queue.size() > 0 && tone_allowed(tone_queue[0], at_edge)) begin
         bb_tone_data = tone_queue[0].data;
         bb_tone_last = tone_queue[0].last;
         bb_tone_valid = 1;
@@ -805,7 +871,7 @@
 
     // input transfers at the coming edge
     if (tone_offered && bb_tone_ready === 1'b1) begin
-      accept_tone();
+      accept_tone(at_edge);
       tone_offered = 0;
     end
     if (bin_offered && bb_bin_in_ready === 1'b1) begin
@@ -840,6 +906,10 @@
     short_end_edge = -1;
     after_short = 0;
     follow_edge = -1;
+    bin_waiting = 0;
+    held_tones.delete();
+    held_tone_edges.delete();
+    tone_release_edge = -1;
   endfunction
 
   // PORTS WHILE STOPPED
@@ -3118,7 +3188,7 @@
       value = bb_model.receive(re, im, last);
     end else begin
       index = bb_alternatives[0].model.bin_count;
-      if (bb_change_open) spawn_bb(first, index, at_edge);
+      if (bb_change_open && at_edge > bb_change_edge) spawn_bb(first, index, at_edge);
       foreach (bb_alternatives[i]) bb_alternatives[i].bin[index] = bb_alternatives[i].model.receive(re, im, last);
       bb_model = bb_alternatives[0].model;
       value = bb_alternatives[0].bin[index];
@@ -3188,6 +3258,7 @@
     end
     foreach (bb_alternatives[i]) bb_alternatives[i].waiting = 1;
     bb_change_open = 1;
+    bb_change_edge = bb_step_edge;
     bb_change_region = region;
     bb_change_value = value;
   endfunction
@@ -4300,6 +4371,350 @@
              longest, follow_gap_max, bins_checked, tones.size());
   endtask
 
+  // SLOT PAIRING RUN
+  // Symbols are sent whole and one side at a time, except where a first tone is placed against the
+  // last bin of a receive symbol or a transmit symbol is sent while a receive symbol is stopped, so the
+  // lead moves by one symbol at a time.
+  localparam bit [31:0] BB_PAIRING = 32'h1 | 32'h2 | (32'd4 << 2);
+  localparam int DELAY_SWEEP[7] = '{0, 1, 2, 3, 2, 1, 0};
+
+  bit pairing_directed = 0;  // the rule is driven on purpose from here on
+  int pairing_delay = 0;
+  int weight_tones[$] = '{0, 1, 2, 204, 408, 409, 410};
+  longint mark_overruns = 0;
+  longint mark_lags = 0;
+  longint mark_tx_overruns = 0;
+  int pairing_cases = 0;
+
+  task automatic set_pairing_delay(input int delay);
+    pairing_delay = delay;
+    configure(ADDR_BB_CFG, BB_PAIRING | (delay << 6));
+  endtask
+
+  task automatic wait_pairing_symbols();
+    int guard;
+    guard = 0;
+    while ((tx_plan.size() > 0 || tone_queue.size() > 0 || tone_offered || rx_plan.size() > 0 || bin_queue.size() > 0
+            || bin_offered || bin_waiting || output_queue.size() > 0) && guard < 40000) begin
+      @(negedge clk_bb);
+      guard++;
+    end
+    if (guard >= 40000)
+      fail($sformatf("bench: pairing symbols did not complete, %0d transmit and %0d receive symbols still planned",
+                     tx_plan.size(), rx_plan.size()));
+  endtask
+
+  task automatic transmit_symbols(input int count);
+    repeat (count) tx_plan.push_back(TONES);
+    wait_pairing_symbols();
+  endtask
+
+  task automatic receive_symbols(input int count);
+    repeat (count) rx_plan.push_back(TONES);
+    wait_pairing_symbols();
+  endtask
+
+  task automatic expect_lead(input int lead, input string what);
+    if (bb_model.lead != lead) fail($sformatf("bench: %s leaves L at %0d, planned %0d", what, bb_model.lead, lead));
+  endtask
+
+  function automatic void mark_pairing();
+    mark_overruns = bb_model.overrun_bins;
+    mark_lags = bb_model.lagging_symbols;
+    mark_tx_overruns = bb_model.overrun_tx_symbols;
+  endfunction
+
+  // Counts of the rule's actions since the mark, as the step plans them.
+  task automatic expect_pairing(input longint overruns, input longint lags, input longint tx_overruns, input string what);
+    if (bb_model.overrun_bins - mark_overruns != overruns || bb_model.lagging_symbols - mark_lags != lags
+        || bb_model.overrun_tx_symbols - mark_tx_overruns != tx_overruns)
+      fail($sformatf("bench: %s gives %0d overrun bins, %0d lagging and %0d overrun transmit symbols, planned %0d, %0d and %0d",
+                     what, bb_model.overrun_bins - mark_overruns, bb_model.lagging_symbols - mark_lags,
+                     bb_model.overrun_tx_symbols - mark_tx_overruns, overruns, lags, tx_overruns));
+  endtask
+
+  // Counters, BB_TX_BAD among them, then W of the region with adaptation off, so that the window is served.
+  task automatic check_pairing_phase(input string what);
+    int tones[$];
+    note($sformatf("%s: checking counters and weights", what));
+    check_bb_counters();
+    configure(ADDR_BB_CFG, (BB_PAIRING & ~32'h2) | (pairing_delay << 6));
+    tones = weight_tones;
+    repeat (3) tones.push_back($urandom_range(TONES - 1));
+    check_weights(0, tones, $sformatf("weight after %s", what));
+    configure(ADDR_BB_CFG, BB_PAIRING | (pairing_delay << 6));
+    bb_traffic = 1;
+  endtask
+
+  // A bb domain reset clears L and the slot flags, and four transmit symbols fill the slots again.
+  task automatic reset_pairing();
+    bb_stop_cycle(0, 4);
+    expect_lead(0, "bb domain reset");
+    transmit_symbols(4);
+  endtask
+
+  task automatic steer_lead(input int lead);
+    int guard;
+    guard = 0;
+    while (bb_model.lead != lead && guard < 40) begin
+      if (bb_model.lead == LEAD_LOW || bb_model.lead == LEAD_HIGH) reset_pairing();
+      else if (bb_model.lead < lead) transmit_symbols(1);
+      else receive_symbols(1);
+      guard++;
+    end
+    expect_lead(lead, "steering");
+  endtask
+
+  // Receive symbols r and r + 1 back to back at full rate, with tone 0 of the next transmit symbol
+  // transferred offset edges from the issue of the last bin of r. It is written one edge later, so
+  // offsets -2, 0 and 2 start the symbol in the slot pair before the last bin, in its own pair and in
+  // the next one.
+  task automatic placed_start(input int offset, input longint overruns, input longint lags, input longint tx_overruns,
+                              input string what);
+    note(what);
+    mark_pairing();
+    anchor_symbol = rx_generated;
+    anchor_offset = offset;
+    anchor_issue_edge = -1;
+    anchor_tone_edge = -1;
+    hold_first_tone = 1;
+    tx_plan.push_back(TONES);
+    rx_plan.push_back(TONES);
+    rx_plan.push_back(TONES);
+    wait_pairing_symbols();
+    hold_first_tone = 0;
+    anchor_symbol = -1;
+    if (anchor_issue_edge < 0 || anchor_tone_edge - anchor_issue_edge != offset)
+      fail($sformatf("bench: %s: tone 0 transferred %0d edges from the last bin's issue, planned %0d", what,
+                     anchor_tone_edge - anchor_issue_edge, offset));
+    expect_pairing(overruns, lags, tx_overruns, what);
+    pairing_cases++;
+  endtask
+
+  // A receive symbol whose bins stop after about split of them, while SYM_DELAY is written and, with
+  // start set, a whole transmit symbol is sent. The bins then run to the end of the symbol. Returns the
+  // bins issued before the write.
+  task automatic split_symbol(input int split, input int delay, input bit start, input string what,
+                              output int issued);
+    int guard;
+    note(what);
+    rx_plan.push_back(TONES);
+    guard = 0;
+    while (rx_bin_index < split && guard < 4000) begin
+      @(negedge clk_bb);
+      guard++;
+    end
+    bins_paused = 1;
+    pause_bb();
+    issued = rx_bin_index;
+    if (issued == 0) fail($sformatf("bench: %s: the bins did not stop inside the symbol", what));
+    set_pairing_delay(delay);
+    bb_traffic = 1;
+    if (start) begin
+      tx_plan.push_back(TONES);
+      guard = 0;
+      while ((tx_plan.size() > 0 || tone_queue.size() > 0 || tone_offered) && guard < 4000) begin
+        @(negedge clk_bb);
+        guard++;
+      end
+    end
+    if (rx_bin_index != issued) fail($sformatf("bench: %s: bins moved while they were stopped", what));
+    bins_paused = 0;
+    wait_pairing_symbols();
+  endtask
+
+  task automatic run_slot_pairing();
+    string what;
+    int issued;
+    longint first_bin_count;
+    longint first_tone_count;
+    start_up(1);
+    pairing_directed = 1;
+    first_bin_count = bins_checked;
+    first_tone_count = tones_sent;
+    reg_write_word(ADDR_MAINS, forced_region(0), SERVED_AON);
+    make_echo();
+    set_pairing_delay(1);
+    bb_continuous = 0;
+    out_ready_percent = 100;
+    free_pairing = 1;
+    bb_traffic = 1;
+
+    // PAIRED SYMBOLS
+    // S from 2 to 3 while W adapts and the four slots fill
+    mark_pairing();
+    transmit_symbols(2);
+    repeat (3) begin
+      receive_symbols(1);
+      transmit_symbols(1);
+    end
+    expect_lead(2, "paired symbols");
+    expect_pairing(0, 0, 0, "paired symbols");
+    check_pairing_phase("paired symbols");
+
+    // S HELD AT 5
+    // L of 4 at SYM_DELAY 1, where every transmit symbol starts with S = 4
+    mark_pairing();
+    transmit_symbols(2);
+    repeat (8) begin
+      receive_symbols(1);
+      transmit_symbols(1);
+    end
+    expect_lead(4, "S held at 5");
+    expect_pairing(8 * TONES, 0, 9, "S held at 5");
+    check_pairing_phase("S held at 5");
+
+    // S HELD AT 8
+    // L of 5 at SYM_DELAY 3
+    set_pairing_delay(3);
+    mark_pairing();
+    transmit_symbols(1);
+    repeat (8) begin
+      receive_symbols(1);
+      transmit_symbols(1);
+    end
+    expect_lead(5, "S held at 8");
+    expect_pairing(8 * TONES, 0, 9, "S held at 8");
+    check_pairing_phase("S held at 8");
+
+    // L HELD AT 11
+    // Two starts past the top, then nine receive symbols. A count that came back would reach S = 4 at
+    // the eighth.
+    set_pairing_delay(0);
+    mark_pairing();
+    transmit_symbols(8);
+    expect_lead(LEAD_HIGH, "eight transmit symbols from L = 5");
+    receive_symbols(9);
+    transmit_symbols(1);
+    expect_lead(LEAD_HIGH, "L held at 11");
+    expect_pairing(9 * TONES, 0, 9, "L held at 11");
+    check_pairing_phase("L held at 11");
+
+    // LEGAL START AT SYM_DELAY 3
+    // Receive symbols 0 to 2 end before transmit symbol 0 starts, which takes L to -3 and back. Then
+    // the tightest legal pairing, with S = 1 at every first bin and each end before the next start.
+    set_pairing_delay(3);
+    bb_stop_cycle(0, 4);
+    expect_lead(0, "bb domain reset");
+    mark_pairing();
+    receive_symbols(3);
+    expect_lead(-3, "receive symbols 0 to 2");
+    transmit_symbols(1);
+    expect_lead(-2, "transmit symbol 0 from L = -3");
+    for (int symbol = 3; symbol < 11; symbol++) begin
+      receive_symbols(1);
+      if (!bb_model.cancelled || bb_model.rx_lagging)
+        fail($sformatf("bench: receive symbol %0d at S = 1 is not cancelled by the model", symbol));
+      expect_lead(-3, $sformatf("receive symbol %0d", symbol));
+      transmit_symbols(1);
+      expect_lead(-2, $sformatf("transmit symbol %0d", symbol - 2));
+    end
+    expect_pairing(0, 0, 0, "legal start at SYM_DELAY 3");
+    check_pairing_phase("legal start at SYM_DELAY 3");
+
+    // S HELD AT 0 AND BELOW
+    // Four lagging symbols at S = 0, then S from 0 to -3 and L held at -4 through five starts. A count
+    // that came back would give S = 1 at the next first bin.
+    set_pairing_delay(0);
+    reset_pairing();
+    mark_pairing();
+    receive_symbols(4);
+    repeat (4) begin
+      receive_symbols(1);
+      transmit_symbols(1);
+    end
+    expect_lead(0, "S held at 0");
+    receive_symbols(4);
+    expect_lead(LEAD_LOW, "S from 0 to -3");
+    transmit_symbols(5);
+    expect_lead(LEAD_LOW, "five starts at L = -4");
+    receive_symbols(2);
+    set_pairing_delay(3);
+    receive_symbols(1);
+    expect_lead(LEAD_LOW, "L held at -4");
+    expect_pairing(0, 11, 0, "S held at 0 and below");
+    check_pairing_phase("S held at 0 and below");
+
+    // SYM_DELAY OVER A STANDING LEAD
+    // Written between symbols, from 0 to 3 and back, with L at 2 and then at -1 and every slot valid
+    reset_pairing();
+    set_pairing_delay(0);
+    receive_symbols(2);
+    mark_pairing();
+    foreach (DELAY_SWEEP[i]) begin
+      set_pairing_delay(DELAY_SWEEP[i]);
+      receive_symbols(1);
+      transmit_symbols(1);
+    end
+    expect_lead(2, "SYM_DELAY over L = 2");
+    expect_pairing(TONES, 0, 1, "SYM_DELAY over L = 2");
+    set_pairing_delay(0);
+    receive_symbols(3);
+    mark_pairing();
+    foreach (DELAY_SWEEP[i]) begin
+      set_pairing_delay(DELAY_SWEEP[i]);
+      receive_symbols(1);
+      transmit_symbols(1);
+    end
+    expect_lead(-1, "SYM_DELAY over L = -1");
+    expect_pairing(0, 4, 0, "SYM_DELAY over L = -1");
+    check_pairing_phase("SYM_DELAY over a standing lead");
+
+    // SYM_DELAY WRITTEN INSIDE A SYMBOL
+    // The symbol keeps the value that its first bin took, for its bins and for a transmit symbol that
+    // starts before it ends. With the field as written, each case below turns the other way.
+    set_pairing_delay(3);
+    steer_lead(2);
+    mark_pairing();
+    split_symbol(100, 0, 0, "SYM_DELAY 3 to 0 inside a symbol at S = 5", issued);
+    expect_lead(1, "SYM_DELAY 3 to 0 inside a symbol at S = 5");
+    expect_pairing(TONES, 0, 0, "SYM_DELAY 3 to 0 inside a symbol at S = 5");
+
+    steer_lead(4);
+    mark_pairing();
+    split_symbol(100, 3, 0, "SYM_DELAY 0 to 3 inside a symbol at S = 4", issued);
+    expect_lead(3, "SYM_DELAY 0 to 3 inside a symbol at S = 4");
+    expect_pairing(0, 0, 0, "SYM_DELAY 0 to 3 inside a symbol at S = 4");
+
+    // The start at S = 4 also takes the rest of its symbol to S = 5.
+    steer_lead(1);
+    mark_pairing();
+    split_symbol(150, 0, 1, "SYM_DELAY 3 to 0 and a start inside a symbol at S = 4", issued);
+    expect_lead(1, "SYM_DELAY 3 to 0 and a start inside a symbol at S = 4");
+    expect_pairing(TONES - issued, 0, 1, "SYM_DELAY 3 to 0 and a start inside a symbol at S = 4");
+    check_bb_counters();
+    bb_traffic = 1;
+
+    set_pairing_delay(0);
+    steer_lead(1);
+    mark_pairing();
+    split_symbol(150, 3, 1, "SYM_DELAY 0 to 3 and a start inside a symbol at S = 1", issued);
+    expect_lead(1, "SYM_DELAY 0 to 3 and a start inside a symbol at S = 1");
+    expect_pairing(0, 0, 0, "SYM_DELAY 0 to 3 and a start inside a symbol at S = 1");
+    check_pairing_phase("SYM_DELAY written inside a symbol");
+
+    // BOUNDARIES AT THE END OF A SYMBOL
+    // From S = 4 the start takes S to 5, and only a start before the last bin overruns that bin and
+    // is itself an overrun. From S = 1 the end takes S to 0, and the next symbol lags where its first
+    // bin issues before the start. At SYM_DELAY 3 that end reaches L = -3, which must not hold.
+    for (int delay = 0; delay < 4; delay++) begin
+      set_pairing_delay(delay);
+      for (int offset = -2; offset <= 2; offset += 2) begin
+        steer_lead(4 - delay);
+        what = $sformatf("start %0d edges from the last bin at S = 4, SYM_DELAY %0d", offset + 1, delay);
+        placed_start(offset, offset < 0, 0, offset < 0, what);
+        steer_lead(1 - delay);
+        what = $sformatf("start %0d edges from the last bin at S = 1, SYM_DELAY %0d", offset + 1, delay);
+        placed_start(offset, 0, offset > 0, 0, what);
+      end
+      check_pairing_phase($sformatf("boundaries at SYM_DELAY %0d", delay));
+    end
+
+    bb_traffic = 0;
+    $display("CHECKED slot_pairing: S held at 5 and 8 for 8 receive symbols each, L held at 11 and -4, S held at 0 and below, legal start at SYM_DELAY 3 with 8 symbols at S = 1, SYM_DELAY 0 to 3 and back over L = 2 and -1, 4 writes of SYM_DELAY inside a symbol, 2 of them with a start, %0d starts placed against the last bin at S = 4 and 1, %0d bins, %0d tones, BB_TX_BAD %0d",
+             pairing_cases, bins_checked - first_bin_count, tones_sent - first_tone_count, bb_model.bad_tx_symbols);
+  endtask
+
   // Every sample and bin of the last power-on epoch has left the block by the end of a run.
   task automatic final_delivery_check();
     pause_smp();
@@ -4311,6 +4726,21 @@
     if (replica_queue.size() > 0) fail($sformatf("%0d replica words not delivered by the end of the run", replica_queue.size()));
   endtask
 
+  // END OF A PART
+  // A part that another follows in the same run is checked here, because the power-on reset at the
+  // start of the next part clears the queues, the unknown read count, L and BB_TX_BAD. That reset
+  // leaves the symbol plans, so a part must end with none.
+  task automatic finish_part(input string part);
+    final_delivery_check();
+    if (tx_plan.size() > 0 || rx_plan.size() > 0)
+      fail($sformatf("bench: %0d transmit and %0d receive symbols of the %s part never sent", tx_plan.size(), rx_plan.size(), part));
+    if (bb_model.unknown_reads > 0) fail($sformatf("bench: %0d weights used before they were known in the %s part", bb_model.unknown_reads, part));
+    if (bb_model.pairing_acted())
+      fail($sformatf("slot pairing rule acted in the %s part, a part of legal pairing: %s", part, bb_model.pairing_counts()));
+    $display("SLOT PAIRING %s part of %s seed %0d: %s, ending at L = %0d and BB_TX_BAD %0d", part, test_name, seed,
+             bb_model.pairing_counts(), bb_model.lead, bb_model.bad_tx_symbols);
+  endtask
+
   // MAIN
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -4392,6 +4822,12 @@
       "clear_bb_stops":  run_clear_bb_stops();
       "swap_stops":      run_swap_stops();
       "short_symbols":   run_short_symbols();
+      "slot_pairing":    run_slot_pairing();
+      "short_symbols_pairing": begin
+        run_short_symbols();
+        finish_part("short_symbols");
+        run_slot_pairing();
+      end
       default:           fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -4400,6 +4836,9 @@
     if (sram_activity_pkg::idle_edges > 0)
       fail($sformatf("%0d macro clock edges without an access, the first at %0t in %s", sram_activity_pkg::idle_edges,
                      sram_activity_pkg::first_idle_time, sram_activity_pkg::first_idle_macro));
+    if (!pairing_directed && bb_model.pairing_acted())
+      fail($sformatf("slot pairing rule acted in a run of legal pairing: %s", bb_model.pairing_counts()));
+    $display("SLOT PAIRING %s seed %0d: %s", test_name, seed, bb_model.pairing_counts());
     $display("RESULT %s seed %0d: %0d errors at %0t", test_name, seed, error_count, $time);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
