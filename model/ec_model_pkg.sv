// Transaction-level reference model of the echo canceller.
package ec_model_pkg;

  localparam int TONES = 411;
  localparam int REGIONS = 6;
  localparam int REGION_WORDS = 34;
  localparam int REPLICA_TAPS = 8;
  localparam int SIGN_DEPTH = 23;
  localparam int ESTIMATE_DELAY = 3;

  // ARITHMETIC
  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint asr(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic int sgn(longint value);
    return (value >= 0) ? 1 : -1;
  endfunction

  function automatic longint signed_field(longint word, int low, int bits);
    longint field;
    field = (word >> low) & ((longint'(1) << bits) - 1);
    if (field[bits-1]) field = field - (longint'(1) << bits);
    return field;
  endfunction

  function automatic bit [31:0] pack_pair(longint high_half, longint low_half);
    return {high_half[15:0], low_half[15:0]};
  endfunction

  // SAMPLE DOMAIN
  class ec_smp_model;

    int taps;

    bit rep_en;
    bit rep_adapt;
    int rep_mu;
    int rep_delay;
    bit fir_en;
    bit fir_adapt;
    int fir_mu;

    longint coef[REPLICA_TAPS];         // latest replica coefficients
    longint coef_seen[REPLICA_TAPS];    // coefficients that transmit words see
    longint pending_edge[$];
    longint pending_coef[$];            // REPLICA_TAPS entries per pending update

    longint tap[];
    longint rep_history[REPLICA_TAPS];
    longint sign_history[SIGN_DEPTH];
    longint fir_history[];

    longint estimate[ESTIMATE_DELAY];   // index 0 is the oldest sweep
    longint sweep_history[ESTIMATE_DELAY][];

    bit clear_done;
    int bank_region;
    bit [31:0] t_image[256];
    bit t_known[256];

    int swap_target;                    // region delivered and not yet in the bank, or -1
    longint swap_delivered;             // edge from which the swap runs
    longint swap_checked;               // last edge tried as the swap's first access
    longint swap_begin;                 // edge of the swap's first T access, or -1
    bit [31:0] swap_words[];            // the new region's words as read from T
    bit swap_unknown;                   // a word of unknown value entered the bank
    longint adc_edges[$];               // recent ADC words
    bit adc_updates[$];                 // the word has a coefficient update in flight

    longint samples;
    longint drops;

    function new(int fir_taps);
      taps = fir_taps;
      tap = new[taps];
      fir_history = new[taps];
      foreach (sweep_history[i]) sweep_history[i] = new[taps];
      foreach (t_known[i]) t_known[i] = 0;
      power_on();
    endfunction

    // Power-on keeps only the contents of T.
    function void power_on();
      set_config(32'h0000_9030);
      foreach (coef[k]) coef[k] = 0;
      foreach (coef_seen[k]) coef_seen[k] = 0;
      foreach (tap[k]) tap[k] = 0;
      pending_edge.delete();
      pending_coef.delete();
      clear_done = 0;
      bank_region = 0;
      swap_target = -1;
      swap_delivered = -1;
      swap_checked = -1;
      swap_begin = -1;
      swap_unknown = 0;
      adc_edges.delete();
      adc_updates.delete();
      samples = 0;
      drops = 0;
      domain_reset();
    endfunction

    function void domain_reset();
      flush_pending();
      foreach (rep_history[k]) rep_history[k] = 0;
      foreach (sign_history[k]) sign_history[k] = 1;
      foreach (fir_history[k]) fir_history[k] = 0;
      foreach (estimate[i]) begin
        estimate[i] = 0;
        foreach (sweep_history[i][k]) sweep_history[i][k] = 0;
      end
    endfunction

    function void set_config(bit [31:0] value);
      rep_en = value[0];
      rep_adapt = value[1];
      rep_mu = value[5:2];
      rep_delay = value[9:6];
      fir_en = value[10];
      fir_adapt = value[11];
      fir_mu = value[15:12];
    endfunction

    function void flush_pending();
      while (pending_edge.size() > 0) retire_oldest();
    endfunction

    function void retire_oldest();
      void'(pending_edge.pop_front());
      for (int k = 0; k < REPLICA_TAPS; k++) coef_seen[k] = pending_coef.pop_front();
    endfunction

    // Returns the replica word, driven 6 edges after the transmit edge.
    function longint transmit(longint at_edge, longint word);
      longint sum;
      while (pending_edge.size() > 0 && pending_edge[0] <= at_edge - 3) retire_oldest();
      advance(at_edge);

      for (int k = REPLICA_TAPS - 1; k > 0; k--) rep_history[k] = rep_history[k-1];
      rep_history[0] = word;
      for (int k = SIGN_DEPTH - 1; k > 0; k--) sign_history[k] = sign_history[k-1];
      sign_history[0] = sgn(word);
      for (int k = taps - 1; k > 0; k--) fir_history[k] = fir_history[k-1];
      fir_history[0] = word;

      if (!rep_en) return 0;
      sum = 0;
      for (int k = 0; k < REPLICA_TAPS; k++) sum += replica_coefficient(k, at_edge) * rep_history[k];
      return sat(rnd(sum, 15), 10);
    endfunction

    // Returns the cancelled sample of this ADC word.
    function longint convert(longint at_edge, longint word);
      longint sample;
      longint sum;
      longint step;
      longint sweep_estimate;
      bit adapting;

      advance(at_edge);
      adapting = clear_done && !swap_running_at(at_edge);
      sample = sat(word * 16 - estimate[0], 16);

      // sweep of this word, with the taps before its own update
      sum = 0;
      for (int k = 0; k < taps; k++) sum += sweep_tap(k, at_edge) * fir_history[k];
      sweep_estimate = fir_en ? sat(rnd(sum, 10), 16) : 0;

      if (fir_adapt && adapting) begin
        step = asr(sample, fir_mu);
        for (int k = 0; k < taps; k++)
          tap[k] = sat(tap[k] + sgn(sweep_history[0][k]) * step, 16);
      end

      for (int i = 0; i < ESTIMATE_DELAY - 1; i++) begin
        estimate[i] = estimate[i+1];
        sweep_history[i] = sweep_history[i+1];
      end
      estimate[ESTIMATE_DELAY-1] = sweep_estimate;
      sweep_history[ESTIMATE_DELAY-1] = new[taps](fir_history);

      if (rep_adapt && adapting) begin
        step = asr(word * 16, rep_mu);
        for (int k = 0; k < REPLICA_TAPS; k++)
          coef[k] = sat(coef[k] + sign_history[rep_delay + k] * step, 16);
        pending_edge.push_back(at_edge);
        for (int k = 0; k < REPLICA_TAPS; k++) pending_coef.push_back(coef[k]);
      end

      adc_edges.push_back(at_edge);
      adc_updates.push_back(adapting && (fir_adapt || rep_adapt));
      while (adc_edges[0] < at_edge - 8) begin
        void'(adc_edges.pop_front());
        void'(adc_updates.pop_front());
      end

      samples++;
      return sample;
    endfunction

    function void count_drops(longint count);
      drops += count;
    endfunction

    // CLEAR zeroes the bank, the replica coefficients and T.
    function void clear();
      flush_pending();
      foreach (coef[k]) coef[k] = 0;
      foreach (coef_seen[k]) coef_seen[k] = 0;
      foreach (tap[k]) tap[k] = 0;
      foreach (t_image[i]) begin
        t_image[i] = 0;
        t_known[i] = 1;
      end
      clear_done = 1;
    endfunction

    function bit [31:0] bank_word(int index);
      if (index < REPLICA_TAPS / 2) return pack_pair(coef[2*index+1], coef[2*index]);
      return pack_pair(tap[2*(index-4)+1], tap[2*(index-4)]);
    endfunction

    function void load_bank_word(int index, bit [31:0] value);
      if (index < REPLICA_TAPS / 2) begin
        coef[2*index] = signed_field(value, 0, 16);
        coef[2*index+1] = signed_field(value, 16, 16);
      end else begin
        tap[2*(index-4)] = signed_field(value, 0, 16);
        tap[2*(index-4)+1] = signed_field(value, 16, 16);
      end
    endfunction

    // A completed swap. Returns 0 when it would load a word of unknown value.
    function bit swap(int new_region);
      int words;
      bit known;
      flush_pending();
      words = REPLICA_TAPS / 2 + taps / 2;
      known = 1;
      for (int j = 0; j < words; j++) begin
        t_image[REGION_WORDS * bank_region + j] = bank_word(j);
        t_known[REGION_WORDS * bank_region + j] = 1;
      end
      for (int j = 0; j < words; j++) begin
        known &= t_known[REGION_WORDS * new_region + j];
        load_bank_word(j, t_image[REGION_WORDS * new_region + j]);
      end
      foreach (coef[k]) coef_seen[k] = coef[k];
      bank_region = new_region;
      return known;
    endfunction

    function void t_write(int address, bit [31:0] value);
      t_image[address] = value;
      t_known[address] = 1;
    endfunction

    // SWAP UNDER TRAFFIC
    // The region reaches the domain at an edge of its own. From that edge no ADC word adapts. The swap
    // begins at the first later edge outside the second and third edge of every sweep and after the
    // last update in flight. Its access 2j writes word j of the old region and access 2j+1 reads word j
    // of the new one, which enters the bank two edges later. Unit m of the FIR selects taps m, m+M and
    // m+2M at the sweep's edges e+2, e+3 and e+4, so a sweep can see a pair either side of its load.
    function int region_words();
      return REPLICA_TAPS / 2 + taps / 2;
    endfunction

    function void deliver_region(longint at_edge, int region);
      if (!clear_done || region == bank_region) return;
      swap_target = region;
      swap_delivered = at_edge;
      swap_checked = at_edge;
      swap_begin = -1;
    endfunction

    function bit swap_running_at(longint at_edge);
      if (swap_target < 0 || at_edge < swap_delivered) return 0;
      return swap_begin < 0 || at_edge < swap_begin + 2 * region_words() + 1;
    endfunction

    function bit swap_may_begin(longint at_edge);
      foreach (adc_edges[i]) begin
        if (at_edge == adc_edges[i] + 2 || at_edge == adc_edges[i] + 3) return 0;
        if (adc_updates[i] && at_edge == adc_edges[i] + 4) return 0;
      end
      return 1;
    endfunction

    // Called before each word: every ADC word that can hold back an edge up to at_edge + 1 is known.
    function void advance(longint at_edge);
      if (swap_target < 0 || at_edge < swap_delivered) return;
      while (swap_begin < 0 && swap_checked < at_edge + 1) begin
        swap_checked++;
        if (swap_may_begin(swap_checked)) begin_swap(swap_checked);
      end
      if (swap_begin >= 0 && at_edge >= swap_begin + 2 * region_words() + 1) end_swap();
    endfunction

    function void begin_swap(longint at_edge);
      int words;
      words = region_words();
      swap_begin = at_edge;
      swap_words = new[words];
      for (int j = 0; j < words; j++) begin
        if (!t_known[REGION_WORDS * swap_target + j]) swap_unknown = 1;
        swap_words[j] = t_image[REGION_WORDS * swap_target + j];
      end
      for (int j = 0; j < words; j++) t_write(REGION_WORDS * bank_region + j, bank_word(j));
    endfunction

    function void end_swap();
      for (int j = 0; j < region_words(); j++) load_bank_word(j, swap_words[j]);
      flush_pending();
      foreach (coef[k]) coef_seen[k] = coef[k];
      bank_region = swap_target;
      swap_target = -1;
      swap_delivered = -1;
      swap_checked = -1;
      swap_begin = -1;
    endfunction

    // A select edge sees a load only from an earlier edge.
    function longint sweep_tap(int k, longint at_edge);
      int word;
      word = REPLICA_TAPS / 2 + k / 2;
      if (swap_begin >= 0 && swap_begin + 2 * word + 3 < at_edge + 2 + k / (taps / 3))
        return signed_field(swap_words[word], 16 * (k % 2), 16);
      return tap[k];
    endfunction

    // The replica's products are taken at the edge after the transmit word.
    function longint replica_coefficient(int k, longint at_edge);
      if (swap_begin >= 0 && swap_begin + 2 * (k / 2) + 3 <= at_edge)
        return signed_field(swap_words[k / 2], 16 * (k % 2), 16);
      return coef_seen[k];
    endfunction

    // ALTERNATIVES
    function ec_smp_model copy();
      ec_smp_model other;
      other = new this;
      return other;
    endfunction

    // A loop, since a comparison of whole arrays is expanded word by word.
    function bit same_t(ec_smp_model other);
      foreach (t_image[i]) if (t_image[i] != other.t_image[i] || t_known[i] != other.t_known[i]) return 0;
      return 1;
    endfunction

    function bit same_state(ec_smp_model other);
      return rep_en == other.rep_en && rep_adapt == other.rep_adapt && rep_mu == other.rep_mu
          && rep_delay == other.rep_delay && fir_en == other.fir_en && fir_adapt == other.fir_adapt
          && fir_mu == other.fir_mu && coef == other.coef && coef_seen == other.coef_seen
          && pending_edge == other.pending_edge && pending_coef == other.pending_coef && tap == other.tap
          && rep_history == other.rep_history && sign_history == other.sign_history
          && fir_history == other.fir_history && estimate == other.estimate
          && sweep_history == other.sweep_history && clear_done == other.clear_done
          && bank_region == other.bank_region && same_t(other)
          && swap_target == other.swap_target && swap_delivered == other.swap_delivered
          && swap_checked == other.swap_checked && swap_begin == other.swap_begin
          && adc_edges == other.adc_edges && adc_updates == other.adc_updates
          && samples == other.samples && drops == other.drops;
    endfunction

  endclass

  // BASEBAND DOMAIN
  class ec_bb_model;

    bit tone_en;
    bit tone_adapt;
    int tone_mu;
    int sym_delay;

    bit [31:0] w_image[REGIONS][512];
    bit w_known[REGIONS][512];
    bit [7:0] x_image[2][1024];
    bit slot_valid[4];

    int rx_symbol;
    int rx_index;
    int rx_region;
    int rx_slot;
    bit rx_slot_valid;
    int tx_symbol;
    int tx_index;
    int region;

    bit clear_done;
    longint short_symbols;
    longint long_symbols;
    longint bad_tx_symbols;
    longint bin_count;
    bit cancelled;                      // the last bin was cancelled by a weight
    int unknown_reads;

    function new();
      foreach (w_known[r, k]) w_known[r][k] = 0;
      foreach (x_image[m, a]) x_image[m][a] = 0;
      power_on();
    endfunction

    function void power_on();
      set_config(32'h0000_0058);
      clear_done = 0;
      short_symbols = 0;
      long_symbols = 0;
      bad_tx_symbols = 0;
      bin_count = 0;
      unknown_reads = 0;
      region = 0;
      domain_reset();
    endfunction

    function void domain_reset();
      foreach (slot_valid[q]) slot_valid[q] = 0;
      rx_symbol = 0;
      rx_index = 0;
      tx_symbol = 0;
      tx_index = 0;
      rx_region = region;
      rx_slot = 0;
      rx_slot_valid = 0;
    endfunction

    function void set_config(bit [31:0] value);
      tone_en = value[0];
      tone_adapt = value[1];
      tone_mu = value[5:2];
      sym_delay = value[7:6];
    endfunction

    function void set_region(int value);
      region = value;
    endfunction

    function void clear();
      foreach (w_image[r, k]) begin
        w_image[r][k] = 0;
        w_known[r][k] = 1;
      end
      clear_done = 1;
    endfunction

    function int x_macro(int slot);
      return slot / 2;
    endfunction

    function int x_address(int slot, int tone);
      return (slot % 2) * 512 + tone;
    endfunction

    function void tone(bit [7:0] data, bit last);
      if (tx_index == 0) slot_valid[tx_symbol] = 0;
      if (tx_index < TONES) x_image[x_macro(tx_symbol)][x_address(tx_symbol, tx_index)] = data;
      if (last) begin
        if (tx_index == TONES - 1) slot_valid[tx_symbol] = 1;
        else bad_tx_symbols++;
        tx_symbol = (tx_symbol + 1) % 4;
        tx_index = 0;
      end else begin
        tx_index++;
      end
    endfunction

    // Returns the output bin {re, im} for one accepted input bin.
    function bit [31:0] receive(longint bin_re, longint bin_im, bit last);
      longint out_re;
      longint out_im;
      longint x_i;
      longint x_q;
      longint w_re;
      longint w_im;
      longint u_re;
      longint u_im;
      bit [7:0] x;
      bit [31:0] w;

      if (rx_index == 0) begin
        rx_region = region;
        rx_slot = (rx_symbol - sym_delay + 4) % 4;
        rx_slot_valid = slot_valid[rx_slot];
      end

      out_re = bin_re;
      out_im = bin_im;
      cancelled = tone_en && rx_index < TONES && rx_slot_valid;
      if (cancelled) begin
        x = x_image[x_macro(rx_slot)][x_address(rx_slot, rx_index)];
        x_i = signed_field(x, 4, 4);
        x_q = signed_field(x, 0, 4);
        if (!w_known[rx_region][rx_index]) unknown_reads++;
        w = w_image[rx_region][rx_index];
        w_re = signed_field(w, 16, 16);
        w_im = signed_field(w, 0, 16);
        out_re = sat(bin_re - rnd(w_re * x_i - w_im * x_q, 3), 16);
        out_im = sat(bin_im - rnd(w_re * x_q + w_im * x_i, 3), 16);
        if (tone_adapt && clear_done) begin
          u_re = out_re * x_i + out_im * x_q;
          u_im = out_im * x_i - out_re * x_q;
          w_re = sat(w_re + asr(u_re, tone_mu), 16);
          w_im = sat(w_im + asr(u_im, tone_mu), 16);
          w_image[rx_region][rx_index] = pack_pair(w_re, w_im);
        end
      end

      if (last) begin
        if (rx_index < TONES - 1) short_symbols++;
        if (rx_index > TONES - 1) long_symbols++;
        rx_symbol = (rx_symbol + 1) % 4;
        rx_index = 0;
      end else begin
        rx_index++;
      end
      bin_count++;
      return pack_pair(out_re, out_im);
    endfunction

    function void w_write(int macro, int word, bit [31:0] value);
      w_image[macro][word] = value;
      w_known[macro][word] = 1;
    endfunction

    function void x_write(int macro, int word, bit [7:0] value);
      x_image[macro][word] = value;
    endfunction

    // ALTERNATIVES
    function ec_bb_model copy();
      ec_bb_model other;
      other = new this;
      return other;
    endfunction

    // Loops, since a comparison of whole arrays is expanded word by word.
    function bit same_memories(ec_bb_model other);
      foreach (w_image[r, k]) if (w_image[r][k] != other.w_image[r][k] || w_known[r][k] != other.w_known[r][k]) return 0;
      foreach (x_image[m, a]) if (x_image[m][a] != other.x_image[m][a]) return 0;
      return 1;
    endfunction

    function bit same_state(ec_bb_model other);
      return tone_en == other.tone_en && tone_adapt == other.tone_adapt && tone_mu == other.tone_mu
          && sym_delay == other.sym_delay && same_memories(other) && slot_valid == other.slot_valid
          && rx_symbol == other.rx_symbol
          && rx_index == other.rx_index && rx_region == other.rx_region && rx_slot == other.rx_slot
          && rx_slot_valid == other.rx_slot_valid && tx_symbol == other.tx_symbol
          && tx_index == other.tx_index && region == other.region && clear_done == other.clear_done
          && short_symbols == other.short_symbols && long_symbols == other.long_symbols
          && bad_tx_symbols == other.bad_tx_symbols && bin_count == other.bin_count;
    endfunction

    // BB_STATE fields that the model predicts: flags and counters
    function bit [31:0] state_fields();
      bit [31:0] value;
      value = 0;
      value[4] = clear_done;
      for (int q = 0; q < 4; q++) value[8+q] = slot_valid[q];
      value[13:12] = rx_symbol[1:0];
      value[15:14] = tx_symbol[1:0];
      return value;
    endfunction

  endclass

  // CHANGE WINDOWS
  // One copy of a domain's model and what it predicts, while a change may take effect at any of
  // several places.
  // The change reached the domain between two switch points, after landing_low and by landing_high.
  class smp_alternative;
    ec_smp_model model;
    longint      replica[longint];  // by transmit index
    longint      sample[longint];   // by sample index
    bit          waiting;           // has not taken the open change
    int          misses;
    string       label;
    longint      landing_low;
    longint      landing_high;
  endclass

  class bb_alternative;
    ec_bb_model  model;
    bit [31:0]   bin[longint];      // by bin index
    bit          waiting;
    int          misses;
    string       label;
    longint      landing_low;
    longint      landing_high;
  endclass

endpackage
