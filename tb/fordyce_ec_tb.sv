// Self-checking top-level testbench of the echo canceller against its reference model.
module fordyce_ec_tb;

  import ec_model_pkg::*;

  // REGISTER MAP
  localparam bit [7:0] ADDR_ID          = 8'h00;
  localparam bit [7:0] ADDR_SMP_CFG     = 8'h01;
  localparam bit [7:0] ADDR_BB_CFG      = 8'h02;
  localparam bit [7:0] ADDR_MAINS       = 8'h03;
  localparam bit [7:0] ADDR_REGION      = 8'h04;
  localparam bit [7:0] ADDR_CMD         = 8'h05;
  localparam bit [7:0] ADDR_STATUS      = 8'h06;
  localparam bit [7:0] ADDR_WIN_ADDR    = 8'h07;
  localparam bit [7:0] ADDR_WIN_DATA    = 8'h08;
  localparam bit [7:0] ADDR_SMP_SAMPLES = 8'h10;
  localparam bit [7:0] ADDR_SMP_DROPS   = 8'h11;
  localparam bit [7:0] ADDR_SMP_STATE   = 8'h12;
  localparam bit [7:0] ADDR_BB_SHORT    = 8'h18;
  localparam bit [7:0] ADDR_BB_LONG     = 8'h19;
  localparam bit [7:0] ADDR_BB_TX_BAD   = 8'h1A;
  localparam bit [7:0] ADDR_BB_STATE    = 8'h1B;
  localparam bit [7:0] ADDR_BB_BINS     = 8'h1C;

  localparam int MACRO_X0 = 6;
  localparam int MACRO_T = 8;

  // Replica delay of the echo path, in samples, and the matching REP_DELAY.
  localparam int ECHO_DELAY = 4;
  localparam int ECHO_LENGTH = 24;
  localparam int FIFO_DEPTH = 16;

  localparam bit [31:0] SMP_ADAPTING = 32'h1 | 32'h2 | (32'd6 << 2) | (ECHO_DELAY << 6) | (32'h1 << 10) | (32'h1 << 11) | (32'd7 << 12);
  localparam bit [31:0] SMP_FILTERING = 32'h1 | (32'd6 << 2) | (ECHO_DELAY << 6) | (32'h1 << 10) | (32'd7 << 12);
  localparam bit [31:0] BB_ADAPTING = 32'h1 | 32'h2 | (32'd4 << 2) | (32'd1 << 6);
  localparam bit [31:0] BB_FILTERING = 32'h1 | (32'd4 << 2) | (32'd1 << 6);

  typedef enum int {SERVED_AON, SERVED_DOMAIN, REFUSED, SERVED_OR_REFUSED, REFUSED_IN_DOMAIN,
                    SERVED_OR_REFUSED_IN_DOMAIN} access_kind_t;

  // PORTS
  logic        clk_smp = 0;
  logic        clk_bb = 0;
  logic        clk_aon = 0;
  logic        clk_scan = 0;
  logic        rst_n = 1;
  logic        mains_zc = 0;
  logic [9:0]  afe_tx_word = 0;
  logic        afe_tx_strobe = 0;
  logic [11:0] afe_adc_word = 0;
  logic        afe_adc_strobe = 0;
  logic [9:0]  afe_rep_word;
  logic        afe_rep_strobe;
  logic [15:0] bb_smp_data;
  logic        bb_smp_valid;
  logic        bb_smp_ready = 0;
  logic [15:0] bb_bin_in_re = 0;
  logic [15:0] bb_bin_in_im = 0;
  logic        bb_bin_in_last = 0;
  logic        bb_bin_in_valid = 0;
  logic        bb_bin_in_ready;
  logic [15:0] bb_bin_out_re;
  logic [15:0] bb_bin_out_im;
  logic        bb_bin_out_last;
  logic        bb_bin_out_valid;
  logic        bb_bin_out_ready = 0;
  logic [7:0]  bb_tone_data = 0;
  logic        bb_tone_last = 0;
  logic        bb_tone_valid = 0;
  logic        bb_tone_ready;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        pwr_smp_stop_req = 0;
  logic        pwr_bb_stop_req = 0;
  logic        pwr_smp_clk_good = 1;
  logic        pwr_bb_clk_good = 1;
  logic        pwr_smp_stopped;
  logic        pwr_bb_stopped;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  fordyce_ec dut (
    .clk_smp          (clk_smp),
    .afe_tx_word      (afe_tx_word),
    .afe_tx_strobe    (afe_tx_strobe),
    .afe_adc_word     (afe_adc_word),
    .afe_adc_strobe   (afe_adc_strobe),
    .afe_rep_word     (afe_rep_word),
    .afe_rep_strobe   (afe_rep_strobe),
    .clk_bb           (clk_bb),
    .bb_smp_data      (bb_smp_data),
    .bb_smp_valid     (bb_smp_valid),
    .bb_smp_ready     (bb_smp_ready),
    .bb_bin_in_re     (bb_bin_in_re),
    .bb_bin_in_im     (bb_bin_in_im),
    .bb_bin_in_last   (bb_bin_in_last),
    .bb_bin_in_valid  (bb_bin_in_valid),
    .bb_bin_in_ready  (bb_bin_in_ready),
    .bb_bin_out_re    (bb_bin_out_re),
    .bb_bin_out_im    (bb_bin_out_im),
    .bb_bin_out_last  (bb_bin_out_last),
    .bb_bin_out_valid (bb_bin_out_valid),
    .bb_bin_out_ready (bb_bin_out_ready),
    .bb_tone_data     (bb_tone_data),
    .bb_tone_last     (bb_tone_last),
    .bb_tone_valid    (bb_tone_valid),
    .bb_tone_ready    (bb_tone_ready),
    .clk_aon          (clk_aon),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata),
    .pwr_smp_stop_req (pwr_smp_stop_req),
    .pwr_bb_stop_req  (pwr_bb_stop_req),
    .pwr_smp_clk_good (pwr_smp_clk_good),
    .pwr_bb_clk_good  (pwr_bb_clk_good),
    .pwr_smp_stopped  (pwr_smp_stopped),
    .pwr_bb_stopped   (pwr_bb_stopped),
    .rst_n            (rst_n),
    .mains_zc         (mains_zc),
    .clk_scan         (clk_scan),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN STATE
  // The bench accepts the clk_smp periods that it was run at. At 7 ns the workload's measurement
  // window, a count of sample pairs, ends before enough receive symbols, and at 35 ns the stops exceed
  // their budget of 16 clk_aon cycles.
  localparam real SMP_PERIOD_MIN_NS = 8.0;
  localparam real SMP_PERIOD_MAX_NS = 30.0;

  string       test_name;
  int unsigned seed = 1;
  real         smp_period = 13.333;
  real         bb_period = 20.0;
  real         aon_period = 40.0;
  real         smp_offset = 0;
  real         bb_offset = 0;
  real         aon_offset = 0;
  bit          clocks_go = 0;
  int          error_count = 0;
  int          max_errors = 40;
  int          fir_taps = 0;
  bit [7:0]    metal_rev = 0;  // expected METAL_REV, ID[15:8]
  bit          in_power_on = 1;  // rst_n low: ports are not judged by the monitors
  bit          por_event = 0;  // aborts a register access that a power-on reset cut off
  bit          access_now = 0;  // the next register access starts at the current negedge
  bit          stop_now = 0;  // the next stop request is raised at the current negedge
  longint      acknowledge_edge = 0;  // clk_aon edge that raised reg_ack for the last access
  string       window_label;
  bit          multi_field_writes = 0;  // writes in traffic that change several fields at once

  ec_smp_model smp_model;
  ec_bb_model  bb_model;

  // ALTERNATIVE MODELS
  // A configuration or region change takes effect in its domain at an edge that the bench cannot see,
  // within 24 clk_aon cycles of the acknowledge. While one is open, each word or bin may be the first
  // to see it, so every such place gives a copy of the model. The outputs then keep only the copies
  // with the fewest misses, and a miss shared by all of them is an error.
  smp_alternative smp_alternatives[$];
  bb_alternative  bb_alternatives[$];
  bit             smp_change_open = 0;
  bit             smp_change_region = 0;  // a region, else a configuration
  bit [31:0]      smp_change_value = 0;
  longint         smp_change_edge = 0;    // last delivery edge that has its own copy
  longint         smp_base_transmit = 0;  // the copies predict from these indices on
  longint         smp_base_sample = 0;
  int             smp_least_misses = 0;
  bit             bb_change_open = 0;
  bit             bb_change_region = 0;
  bit [31:0]      bb_change_value = 0;
  longint         bb_base_bin = 0;
  int             bb_least_misses = 0;
  int             most_alternatives = 0;
  longint         smp_last_switch = 0;    // switch point of the last word given to the model
  longint         bb_last_switch = 0;
  longint         smp_landing_low = 0;    // the change last settled reached the domain after low, by high
  longint         smp_landing_high = 0;
  bit             smp_landing_known = 0;
  longint         bb_landing_low = 0;
  longint         bb_landing_high = 0;
  bit             bb_landing_known = 0;
  localparam longint LANDING_LATE = longint'(1) << 60;

  // CHECK COUNTS
  longint replicas_checked = 0;
  longint samples_checked = 0;
  longint bins_checked = 0;
  longint tones_sent = 0;
  longint accesses_checked = 0;
  longint refusals_checked = 0;
  longint windows_checked = 0;
  int          writeback_reads_served = 0;  // window reads behind a write-back that returned data
  int     smp_stops = 0;
  int     bb_stops = 0;
  int     power_on_resets = 0;
  int     max_stop_cycles = 0;
  int     max_restart_cycles = 0;
  int     max_replica_latency = 0;
  int     max_aon_access = 0;
  int     max_domain_access = 0;
  int     max_refusal = 0;
  int     smp_stops_after_adc = 0;
  longint drops_counted = 0;

  // CLOCKS
  bit     smp_clock_on = 1;
  bit     bb_clock_on = 1;
  int     smp_slip = 0;  // whole periods added once to the next low phase
  int     bb_slip = 0;
  longint smp_edge = 0;
  longint bb_edge = 0;
  longint aon_edge = 0;
  realtime smp_rise = 0;  // time of the last clk_smp rising edge
  realtime bb_rise = 0;
  realtime aon_rise = 0;
  realtime smp_interval = 0;  // last period measured between rising edges with no slip or stop between
  realtime bb_interval = 0;
  bit      smp_steady = 0;  // no slip or stop since the last rising edge
  bit      bb_steady = 0;
  realtime smp_margin_at_aon[64];  // nearest clk_smp rising edge to each of the last 64 clk_aon edges
  realtime bb_margin_at_aon[64];

  // A measured period can differ from smp_period or bb_period by the rounding of each half period to
  // the time precision (13.334 ns for 13.333 ns, 11.112 ns for 11.111 ns).
  initial begin
    clk_smp = 0;
    smp_steady = 0;
    wait (clocks_go);
    #(smp_offset);
    forever begin
      if (!smp_clock_on) begin
        smp_steady = 0;
        wait (smp_clock_on);
      end
      #(smp_period / 2.0);
      clk_smp = 1;
      smp_edge++;
      if (smp_steady) smp_interval = $realtime - smp_rise;
      smp_rise = $realtime;
      smp_steady = 1;
      if ($realtime - aon_rise < smp_margin_at_aon[aon_edge % 64]) smp_margin_at_aon[aon_edge % 64] = $realtime - aon_rise;
      #(smp_period / 2.0);
      clk_smp = 0;
      if (smp_slip > 0) begin
        #(smp_period * smp_slip);
        smp_slip = 0;
        smp_steady = 0;
      end
    end
  end

  initial begin
    clk_bb = 0;
    bb_steady = 0;
    wait (clocks_go);
    #(bb_offset);
    forever begin
      if (!bb_clock_on) begin
        bb_steady = 0;
        wait (bb_clock_on);
      end
      #(bb_period / 2.0);
      clk_bb = 1;
      bb_edge++;
      if (bb_steady) bb_interval = $realtime - bb_rise;
      bb_rise = $realtime;
      bb_steady = 1;
      if ($realtime - aon_rise < bb_margin_at_aon[aon_edge % 64]) bb_margin_at_aon[aon_edge % 64] = $realtime - aon_rise;
      #(bb_period / 2.0);
      clk_bb = 0;
      if (bb_slip > 0) begin
        #(bb_period * bb_slip);
        bb_slip = 0;
        bb_steady = 0;
      end
    end
  end

  initial begin
    clk_aon = 0;
    wait (clocks_go);
    #(aon_offset);
    forever begin
      #(aon_period / 2.0);
      clk_aon = 1;
      aon_edge++;
      aon_rise = $realtime;
      #(aon_period / 2.0);
      clk_aon = 0;
    end
  end

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (error_count <= max_errors) $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic longint signed_word(longint value, int bits);
    return signed_field(value, 0, bits);
  endfunction

  bit verbose = 0;

  function automatic void note(string message);
    if (verbose) $display("NOTE %0t: %s", $time, message);
  endfunction

  // SAMPLE DOMAIN STIMULUS
  typedef struct {
    longint edge_due;
    longint word;
    longint index;
    bit     late;  // sent after the stop request, so it may not be taken
  } replica_item_t;

  longint echo_taps[ECHO_LENGTH] = '{0, 0, 0, 0, 200, -150, 100, 80, -60, 40, 30, -20,
                                     15, 10, -8, 6, 5, -4, 3, 2, 0, 0, 0, 0};

  bit            smp_ready = 0;  // the smp domain is out of stop and accepts strobes
  bit            smp_traffic = 0;  // strobes are wanted
  int            smp_phase = 0;  // ADC strobe offset within a pair
  int            smp_gap_max = 0;  // extra idle cycles between pairs
  int            pair_cycle = -1;
  int            pair_length = 0;
  int            smp_shift = 0;  // idle cycles added once after the next pair
  longint        last_adc_due = -1;  // edge planned for the last ADC word, or -1
  longint        tx_words[$];
  longint        rep_by_tx[$];
  longint        adc_count = 0;
  longint        last_adc_edge = -10;
  replica_item_t replica_queue[$];

  longint expected_samples[$];  // by sample index since power-on
  longint sample_next = 0;  // index of the next delivered sample
  longint gap_start = -1;  // first index that may follow a run of drops
  longint held_samples[$];
  longint drops_known = 0;

  bit     measuring_samples = 0;
  longint measured_pairs = 0;
  longint measure_first_sample = 0;
  longint measure_first_edge = -1;
  longint measured_adc = 0;
  longint measure_last_edge = 0;
  longint residual[$];

  longint last_tx_edge = -10;

  // WORDS PAST A STOP REQUEST
  // An AFE that strobes after raising pwr_smp_stop_req breaks the stop order, and the domain may take
  // such a word or not. The model takes each one as it is sent, behind a copy of itself from before the
  // first. After the restart it keeps the words that the domain took, which must be a prefix of them.
  typedef struct {
    bit     convert;
    longint at_edge;
    longint word;
    longint index;  // transmit or sample index
    bit     taken;
  } late_word_t;

  bit          watching_late_words = 0;
  late_word_t  late_words[$];
  ec_smp_model model_before_late;
  longint      samples_before_late = 0;
  bit          late_replicas[longint];  // transmit indices whose replica word came out

  function automatic bit late_word(bit convert, longint at_edge, longint word, longint index);
    late_word_t entry;
    if (!watching_late_words || pwr_smp_stop_req !== 1'b1) return 0;
    if (late_words.size() == 0) begin
      model_before_late = smp_model.copy();
      samples_before_late = expected_samples.size();
    end
    entry.convert = convert;
    entry.at_edge = at_edge;
    entry.word = word;
    entry.index = index;
    entry.taken = 0;
    late_words.push_back(entry);
    return 1;
  endfunction

  function automatic void send_transmit(longint at_edge);
    longint word;
    longint replica;
    replica_item_t item;
    if (at_edge - last_tx_edge < 3) fail("bench: transmit strobes closer than 3 cycles");
    last_tx_edge = at_edge;
    word = longint'($urandom_range(1023)) - 512;
    afe_tx_word = word[9:0];
    afe_tx_strobe = 1;
    item.late = late_word(0, at_edge, word, tx_words.size());
    replica = model_transmit(at_edge, word, tx_words.size());
    item.edge_due = at_edge + 6;
    item.word = replica;
    item.index = tx_words.size();
    replica_queue.push_back(item);
    tx_words.push_back(word);
    rep_by_tx.push_back(0);
  endfunction

  function automatic void send_convert(longint at_edge);
    longint n;
    longint echo;
    longint adc;
    longint sample;
    if (at_edge - last_adc_edge < 3) fail("bench: ADC strobes closer than 3 cycles");
    n = tx_words.size() - 1;
    echo = 0;
    for (int d = 0; d < ECHO_LENGTH; d++)
      if (n - d >= 0) echo += echo_taps[d] * tx_words[n-d];
    adc = echo >>> 8;
    if (n - ECHO_DELAY >= 0) adc -= 4 * rep_by_tx[n-ECHO_DELAY];
    adc = sat(adc + longint'($urandom_range(6)) - 3, 12);
    afe_adc_word = adc[11:0];
    afe_adc_strobe = 1;
    void'(late_word(1, at_edge, adc, expected_samples.size()));
    sample = model_convert(at_edge, adc, expected_samples.size());
    if (measuring_samples) begin
      residual.push_back(sample * sample);
      if (measure_first_edge < 0) measure_first_edge = at_edge;
      measure_last_edge = at_edge;
      measured_adc++;
    end
    expected_samples.push_back(sample);
    adc_count++;
    last_adc_edge = at_edge;
  endfunction

  function automatic void check_replica(longint at_edge);
    replica_item_t item;
    int latency;
    if (afe_rep_strobe === 1'b1) begin
      if (replica_queue.size() == 0) begin
        fail("replica strobe with no transmit word in flight");
      end else begin
        item = replica_queue.pop_front();
        latency = int'(at_edge - item.edge_due + 6);
        if (latency > max_replica_latency) max_replica_latency = latency;
        if (latency > 7)
          fail($sformatf("replica latency %0d clk_smp cycles exceeds the limit of 7", latency));
        else if (latency != 6)
          fail($sformatf("replica latency %0d, the interface gives 6", latency));
        if (item.index >= smp_base_transmit && smp_alternatives.size() > 0)
          judge_smp(1, item.index, signed_word(afe_rep_word, 10));
        else if (signed_word(afe_rep_word, 10) != item.word)
          fail($sformatf("replica word of transmit %0d: seen %0d, model %0d", item.index, signed_word(afe_rep_word, 10), item.word));
        rep_by_tx[item.index] = signed_word(afe_rep_word, 10);
        if (item.late) late_replicas[item.index] = 1;
        replicas_checked++;
      end
    end else if (afe_rep_strobe !== 1'b0) begin
      fail("afe_rep_strobe unknown");
    end
    if (replica_queue.size() > 0 && at_edge > replica_queue[0].edge_due + 1) begin
      item = replica_queue.pop_front();
      if (!item.late) fail($sformatf("no replica word for transmit %0d within 7 cycles", item.index));
    end
  endfunction

  // SWAP PHASE
  // Where clk_aon is a whole number of three-cycle pairs, a swap starts on a fixed phase of an even
  // stream of pairs, so its sweeps select taps at one phase against the bank loads. One idle cycle
  // every smp_stretch pairs moves the sweeps after it by an edge against the swap, so that a select
  // edge also meets the edge after a load.
  int smp_stretch = 0;  // pairs between added idle cycles, 0 for none
  int stretch_count = 0;

  function automatic int stretch_cycle();
    if (smp_stretch == 0) return 0;
    stretch_count++;
    if (stretch_count < smp_stretch) return 0;
    stretch_count = 0;
    return 1;
  endfunction

  // With a last ADC edge planned, a pair starts only on the 3-cycle grid that ends there.
  function automatic bit pair_may_start(longint at_edge);
    longint remaining;
    if (last_adc_due < 0) return 1;
    remaining = last_adc_due - at_edge - smp_phase;
    return remaining >= 0 && remaining % 3 == 0;
  endfunction

  function automatic void smp_step();
    longint at_edge;
    at_edge = smp_edge + 1;
    if (!in_power_on) check_replica(at_edge);
    afe_tx_strobe = 0;
    afe_adc_strobe = 0;
    if (pair_cycle < 0 && smp_traffic && (smp_ready || last_adc_due >= 0) && !in_power_on && pair_may_start(at_edge)) begin
      pair_cycle = 0;
      pair_length = 3 + smp_shift + stretch_cycle() + ((smp_gap_max > 0 && $urandom_range(3) == 0) ? int'($urandom_range(smp_gap_max)) : 0);
      smp_shift = 0;
      if (measuring_samples) measured_pairs++;
      if (at_edge + smp_phase == last_adc_due) begin
        smp_traffic = 0;
        last_adc_due = -1;
      end
    end
    if (pair_cycle >= 0) begin
      if (pair_cycle == 0) send_transmit(at_edge);
      if (pair_cycle == smp_phase) send_convert(at_edge);
      pair_cycle++;
      if (pair_cycle >= pair_length) pair_cycle = -1;
    end
  endfunction

  always @(negedge clk_smp) if (clocks_go) smp_step();

  // SAMPLE DELIVERY
  function automatic void compare_sample(longint value);
    if (sample_next >= expected_samples.size()) begin
      fail($sformatf("cancelled sample %0d delivered before its ADC word", sample_next));
    end else if (sample_next >= smp_base_sample && smp_alternatives.size() > 0) begin
      judge_smp(0, sample_next, value);
    end else if (value != expected_samples[sample_next]) begin
      fail($sformatf("cancelled sample %0d: seen %0d, model %0d", sample_next, value, expected_samples[sample_next]));
    end
    samples_checked++;
    sample_next++;
  endfunction

  function automatic void receive_sample(longint value);
    if (gap_start >= 0 && sample_next >= gap_start) held_samples.push_back(value);
    else compare_sample(value);
  endfunction

  // BASEBAND STIMULUS
  typedef struct {
    bit [7:0] data;
    bit       last;
    bit       first;
    int       symbol;
  } tone_item_t;

  typedef struct {
    longint re;
    longint im;
    bit     last;
    bit     first;
    int     symbol;
    int     length;
  } bin_item_t;

  typedef struct {
    bit [31:0] value;
    bit        last;
    bit        cancelled;
    int        symbol;
    longint    index;
  } output_item_t;

  bit           bb_ready = 0;
  bit           bb_traffic = 0;
  bit           bins_paused = 0;
  bit           hold_first_bin = 0;
  bit           short_lead = 0;
  longint       short_end_edge = -1;  // transfer of the last bin of a short symbol
  bit           after_short = 0;
  longint       follow_edge = -1;  // transfer of the first bin of the symbol after it
  int           symbols_joined = 0;
  int           symbols_apart = 0;
  int           follow_gap_max = 0;
  bit           bb_continuous = 0;
  int           tx_plan[$];
  int           rx_plan[$];
  int           out_ready_percent = 100;
  int           smp_ready_percent = 100;
  bit           smp_ready_forced_low = 0;
  tone_item_t   tone_queue[$];
  bin_item_t    bin_queue[$];
  output_item_t output_queue[$];
  bit           tone_offered = 0;
  bit           bin_offered = 0;
  bin_item_t    bin_current;
  int           tx_generated = 0;
  int           rx_generated = 0;
  int           tx_accepted_symbols = 0;
  int           rx_output_symbols = 0;
  int           rx_bin_index = 0;
  int           tx_length[int];
  bit [7:0]     tx_store[int];
  longint       echo_re[TONES] = '{default: 0};
  longint       echo_im[TONES] = '{default: 0};

  bit           recording_bins = 0;
  longint       window_bins[$];  // transfer edges of the bins while recording
  bit           measuring_bins = 0;
  longint       bins_measured = 0;
  longint       first_out_edge = 0;
  longint       last_out_edge = 0;
  longint       symbol_power[$];
  longint       symbol_power_now = 0;
  int           symbol_cancelled_now = 0;

  // bb must take the samples at least 10% faster than smp makes them, one every three clk_smp cycles,
  // or the FIFO fills and drops outside a bb stop. The percentage of cycles with bb_smp_ready high is
  // raised above the one asked for where clk_smp is too fast for it (below about 10.5 ns for 70%).
  function automatic int sample_back_pressure(int percent);
    int least;
    least = int'($ceil(110.0 * bb_period / (3.0 * smp_period)));
    return (least > percent) ? least : percent;
  endfunction

  function automatic bit [7:0] random_point();
    bit [3:0] levels[4] = '{4'hA, 4'hE, 4'h2, 4'h6};
    return {levels[$urandom_range(3)], levels[$urandom_range(3)]};
  endfunction

  function automatic int next_length(ref int plan[$]);
    if (plan.size() > 0) return plan.pop_front();
    return bb_continuous ? TONES : 0;
  endfunction

  function automatic void generate_tx_symbol();
    int length;
    tone_item_t item;
    length = next_length(tx_plan);
    if (length == 0) return;
    for (int k = 0; k < length; k++) begin
      item.data = random_point();
      item.first = (k == 0);
      item.last = (k == length - 1);
      item.symbol = tx_generated;
      if (k < 1024) tx_store[tx_generated * 1024 + k] = item.data;
      tone_queue.push_back(item);
    end
    tx_length[tx_generated] = length;
    tx_generated++;
  endfunction

  function automatic void generate_rx_symbol();
    int length;
    int source;
    longint x_i;
    longint x_q;
    bin_item_t item;
    length = next_length(rx_plan);
    if (length == 0) return;
    source = rx_generated - bb_model.sym_delay;
    while (source >= tx_generated && (bb_continuous || tx_plan.size() > 0)) generate_tx_symbol();
    for (int k = 0; k < length; k++) begin
      if (source >= 0 && source < tx_generated && k < TONES && k < tx_length[source]) begin
        x_i = signed_field(tx_store[source * 1024 + k], 4, 4);
        x_q = signed_field(tx_store[source * 1024 + k], 0, 4);
        item.re = rnd(echo_re[k] * x_i - echo_im[k] * x_q, 3);
        item.im = rnd(echo_re[k] * x_q + echo_im[k] * x_i, 3);
      end else begin
        item.re = longint'($urandom_range(1000)) - 500;
        item.im = longint'($urandom_range(1000)) - 500;
      end
      item.re = sat(item.re + longint'($urandom_range(32)) - 16, 16);
      item.im = sat(item.im + longint'($urandom_range(32)) - 16, 16);
      item.first = (k == 0);
      item.last = (k == length - 1);
      item.symbol = rx_generated;
      item.length = length;
      bin_queue.push_back(item);
    end
    rx_generated++;
  endfunction

  function automatic bit tone_allowed(tone_item_t item);
    if (!bb_traffic || !bb_ready || in_power_on) return 0;
    if (item.first && item.symbol - 4 + bb_model.sym_delay >= 0 &&
        rx_output_symbols < item.symbol - 3 + bb_model.sym_delay) return 0;
    return 1;
  endfunction

  function automatic bit bin_allowed(bin_item_t item);
    if (!bb_traffic || bins_paused || !bb_ready || in_power_on) return 0;
    if (item.first && hold_first_bin) return 0;
    if (item.first && item.symbol - bb_model.sym_delay >= 0 &&
        tx_accepted_symbols < item.symbol - bb_model.sym_delay + 1) return 0;
    // a short symbol also waits for the transmit symbol of the next one, so that the two run back to back
    if (item.first && short_lead && item.length < TONES &&
        tx_accepted_symbols < item.symbol - bb_model.sym_delay + 2) return 0;
    return 1;
  endfunction

  function automatic void accept_tone();
    tone_item_t item;
    item = tone_queue.pop_front();
    model_tone(item.data, item.last);
    if (item.last) tx_accepted_symbols++;
    tones_sent++;
  endfunction

  function automatic void accept_bin(longint at_edge);
    bin_item_t item;
    output_item_t expected;
    item = bin_queue.pop_front();
    if (recording_bins) window_bins.push_back(at_edge);
    expected.index = bb_model.bin_count;
    expected.value = model_receive(item.re, item.im, item.last, item.first, at_edge);
    expected.last = item.last;
    expected.cancelled = bb_model.cancelled;
    expected.symbol = item.symbol;
    output_queue.push_back(expected);
    rx_bin_index = item.last ? 0 : rx_bin_index + 1;
  endfunction

  function automatic void check_output_bin(longint at_edge);
    output_item_t expected;
    longint out_re;
    longint out_im;
    if (output_queue.size() == 0) begin
      fail("output bin with no bin in flight");
      return;
    end
    expected = output_queue.pop_front();
    if (expected.index >= bb_base_bin && bb_alternatives.size() > 0) begin
      judge_bb(expected.index, {bb_bin_out_re, bb_bin_out_im});
      expected.value = {bb_bin_out_re, bb_bin_out_im};
    end
    if ({bb_bin_out_re, bb_bin_out_im} !== expected.value || bb_bin_out_last !== expected.last)
      fail($sformatf("output bin of symbol %0d: seen %h last %b, model %h last %b", expected.symbol,
                     {bb_bin_out_re, bb_bin_out_im}, bb_bin_out_last, expected.value, expected.last));
    bins_checked++;
    if (measuring_bins) begin
      if (bins_measured == 0) first_out_edge = at_edge;
      last_out_edge = at_edge;
      bins_measured++;
    end
    if (expected.cancelled) begin
      out_re = signed_word(bb_bin_out_re, 16);
      out_im = signed_word(bb_bin_out_im, 16);
      symbol_power_now += out_re * out_re + out_im * out_im;
      symbol_cancelled_now++;
    end
    if (expected.last) begin
      if (symbol_cancelled_now == TONES) symbol_power.push_back(symbol_power_now);
      symbol_power_now = 0;
      symbol_cancelled_now = 0;
      rx_output_symbols++;
    end
  endfunction

  function automatic void bb_step();
    longint at_edge;
    at_edge = bb_edge + 1;
    if (in_power_on) begin
      bb_tone_valid = 0;
      bb_bin_in_valid = 0;
      return;
    end

    if (bb_ready && $isunknown({bb_smp_valid, bb_bin_in_ready, bb_bin_out_valid, bb_tone_ready}))
      fail("a baseband valid or ready is unknown");
    if (pwr_bb_stopped === 1'b1 && (bb_bin_in_ready === 1'b1 || bb_tone_ready === 1'b1))
      fail($sformatf("bb_bin_in_ready %b, bb_tone_ready %b while pwr_bb_stopped is high", bb_bin_in_ready, bb_tone_ready));

    // readies for the coming edge, then the output transfers
    bb_bin_out_ready = bb_ready && ($urandom_range(99) < out_ready_percent || !bb_traffic);
    if (!bb_ready) bb_bin_out_ready = 1;
    bb_smp_ready = !smp_ready_forced_low && bb_ready && ($urandom_range(99) < smp_ready_percent);
    if (bb_bin_out_valid === 1'b1 && bb_bin_out_ready) check_output_bin(at_edge);
    if (bb_smp_valid === 1'b1 && bb_smp_ready) receive_sample(signed_word(bb_smp_data, 16));

    // offers
    while (tone_queue.size() < 2 && (bb_continuous || tx_plan.size() > 0)) generate_tx_symbol();
    while (bin_queue.size() < 2 && (bb_continuous || rx_plan.size() > 0)) generate_rx_symbol();
    if (!tone_offered) begin
      bb_tone_valid = 0;
      if (tone_queue.size() > 0 && tone_allowed(tone_queue[0])) begin
        bb_tone_data = tone_queue[0].data;
        bb_tone_last = tone_queue[0].last;
        bb_tone_valid = 1;
        tone_offered = 1;
      end
    end
    if (!bin_offered) begin
      bb_bin_in_valid = 0;
      if (bin_queue.size() > 0 && bin_allowed(bin_queue[0])) begin
        bin_current = bin_queue[0];
        bb_bin_in_re = bin_current.re[15:0];
        bb_bin_in_im = bin_current.im[15:0];
        bb_bin_in_last = bin_current.last;
        bb_bin_in_valid = 1;
        bin_offered = 1;
        if (bin_current.first && short_end_edge >= 0) begin
          if (at_edge == short_end_edge + 1) symbols_joined++;
          else symbols_apart++;
          short_end_edge = -1;
        end
      end
    end

    // input transfers at the coming edge
    if (tone_offered && bb_tone_ready === 1'b1) begin
      accept_tone();
      tone_offered = 0;
    end
    if (bin_offered && bb_bin_in_ready === 1'b1) begin
      accept_bin(at_edge);
      bin_offered = 0;
      if (follow_edge >= 0) begin
        if (at_edge - follow_edge > follow_gap_max) follow_gap_max = int'(at_edge - follow_edge);
        follow_edge = -1;
      end
      if (bin_current.first && after_short) follow_edge = at_edge;
      after_short = bin_current.last && bin_current.length < TONES;
      if (after_short) short_end_edge = at_edge;
    end
  endfunction

  always @(negedge clk_bb) if (clocks_go) bb_step();

  function automatic void new_bb_epoch();
    tone_queue.delete();
    bin_queue.delete();
    tone_offered = 0;
    bin_offered = 0;
    tx_generated = 0;
    rx_generated = 0;
    tx_accepted_symbols = 0;
    rx_output_symbols = 0;
    rx_bin_index = 0;
    tx_length.delete();
    tx_store.delete();
    symbol_power_now = 0;
    symbol_cancelled_now = 0;
    short_end_edge = -1;
    after_short = 0;
    follow_edge = -1;
  endfunction

  // PORTS WHILE STOPPED
  bit smp_held = 0;  // smp is stopped and no restart has been asked for
  bit bb_held = 0;

  function automatic void aon_step();
    if (in_power_on) return;
    if (pwr_smp_stopped === 1'b1 && afe_rep_strobe !== 1'b0)
      fail("afe_rep_strobe high while smp is stopped");
    if (pwr_bb_stopped === 1'b1 && (bb_bin_in_ready !== 1'b0 || bb_tone_ready !== 1'b0 || bb_bin_out_valid !== 1'b0))
      fail($sformatf("bb_bin_in_ready %b, bb_tone_ready %b, bb_bin_out_valid %b while bb is stopped",
                     bb_bin_in_ready, bb_tone_ready, bb_bin_out_valid));
    if (bb_held && bb_smp_valid !== 1'b0)
      fail("bb_smp_valid high while bb is in its domain reset");
    if ($isunknown({reg_ack, pwr_smp_stopped, pwr_bb_stopped}))
      fail("register port or stop outputs unknown after reset");
  endfunction

  always @(negedge clk_aon) if (clocks_go) aon_step();

  // RESTART CONDITIONS
  // pwr_*_stopped may fall only after an edge that sampled pwr_*_stop_req low and pwr_*_clk_good high
  // while the domain was stopped. Inputs are taken at the rising edge, outputs at the falling one.
  bit [1:0] restart_sampled = 0;
  bit [1:0] restart_allowed = 0;
  bit [1:0] stopped_before = '1;

  always @(posedge clk_aon)
    restart_sampled = {pwr_bb_stop_req === 1'b0 && pwr_bb_clk_good === 1'b1,
                       pwr_smp_stop_req === 1'b0 && pwr_smp_clk_good === 1'b1};

  always @(negedge clk_aon) begin
    if (in_power_on) begin
      restart_allowed = 0;
      stopped_before = '1;
    end else if (clocks_go) begin
      for (int domain = 0; domain < 2; domain++) begin
        if (stopped_output(domain) === 1'b0) begin
          if (stopped_before[domain] && !restart_allowed[domain])
            fail($sformatf("pwr_%s_stopped fell with no edge that sampled stop_req low and clk_good high",
                           domain ? "bb" : "smp"));
          restart_allowed[domain] = 0;
        end else begin
          restart_allowed[domain] |= restart_sampled[domain];
        end
        stopped_before[domain] = stopped_output(domain) !== 1'b0;
      end
    end
  end

  // REGISTER PORT
  // One agent process drives the port, so the access sequence exists once in the compiled bench.
  bit           agent_pending = 0;
  bit           agent_write = 0;
  bit [7:0]     agent_address = 0;
  bit [31:0]    agent_data = 0;
  access_kind_t agent_kind = SERVED_AON;
  bit [31:0]    agent_read_data = 0;
  bit           agent_error = 0;

  initial begin : register_agent
    wait (clocks_go);
    forever begin
      wait (agent_pending);
      perform_access(agent_write, agent_address, agent_data, agent_kind, agent_read_data, agent_error);
      agent_pending = 0;
    end
  end

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            input access_kind_t kind, output bit [31:0] read_data, output bit error);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_kind = kind;
    agent_pending = 1;
    wait (!agent_pending);
    read_data = agent_read_data;
    error = agent_error;
  endtask

  task automatic perform_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                input access_kind_t kind, output bit [31:0] read_data, output bit error);
    longint first_edge;
    int cycles;
    int refusal_bound;
    int guard;
    if (access_now) access_now = 0;
    else @(negedge clk_aon);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    first_edge = aon_edge + 1;
    guard = 0;
    do begin
      @(negedge clk_aon);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 400 && !por_event);
    if (por_event) begin
      reg_req = 0;
      read_data = 0;
      error = 1;
      return;
    end
    cycles = int'(aon_edge + 1 - first_edge);
    acknowledge_edge = aon_edge;
    read_data = reg_rdata;
    error = reg_error;
    if (guard >= 400) fail($sformatf("no acknowledge for address %h", address));

    case (kind)
      SERVED_AON: begin
        if (error) fail($sformatf("access to %h refused", address));
        if (cycles > 4) fail($sformatf("access to %h took %0d clk_aon cycles, bound 4", address, cycles));
        if (cycles > max_aon_access) max_aon_access = cycles;
      end
      SERVED_DOMAIN: begin
        if (error) fail($sformatf("access to %h refused", address));
        if (cycles > 24) fail($sformatf("access to %h took %0d clk_aon cycles, bound 24", address, cycles));
        if (cycles > max_domain_access) max_domain_access = cycles;
      end
      REFUSED, REFUSED_IN_DOMAIN: begin
        if (!error) fail($sformatf("access to %h was served, it must be refused", address));
        else refusals_checked++;
      end
      default: ;
    endcase
    // A refusal that rests on the state of a domain comes back through its mailbox.
    refusal_bound = (kind == REFUSED_IN_DOMAIN || kind == SERVED_OR_REFUSED_IN_DOMAIN) ? 24 : 4;
    if (error) begin
      if (cycles > refusal_bound) fail($sformatf("refusal of %h%s took %0d clk_aon cycles, bound %0d", address,
                                     address == ADDR_WIN_DATA ? window_label : "", cycles, refusal_bound));
      if (read_data != 0) fail($sformatf("refused access to %h returned data %h", address, read_data));
      if (cycles > max_refusal) max_refusal = cycles;
    end else if ((kind == SERVED_OR_REFUSED || kind == SERVED_OR_REFUSED_IN_DOMAIN) && cycles > 24) begin
      fail($sformatf("access to %h took %0d clk_aon cycles, bound 24", address, cycles));
    end
    accesses_checked++;

    // the master reacts one edge after it samples the acknowledge
    @(negedge clk_aon);
    if (por_event) begin
      reg_req = 0;
      return;
    end
    if (reg_ack !== 1'b1 || reg_rdata !== read_data || reg_error !== error)
      fail($sformatf("acknowledge of %h not held while reg_req is high", address));
    reg_req = 0;
    guard = 0;
    do begin
      @(negedge clk_aon);
      guard++;
    end while (reg_ack !== 1'b0 && guard < 400 && !por_event);
    if (guard >= 400) fail("reg_ack did not fall after reg_req");
  endtask

  task automatic reg_read(input bit [7:0] address, input access_kind_t kind, output bit [31:0] value);
    bit error;
    reg_access(0, address, 0, kind, value, error);
  endtask

  task automatic reg_write_word(input bit [7:0] address, input bit [31:0] value, input access_kind_t kind);
    bit [31:0] ignored;
    bit error;
    reg_access(1, address, value, kind, ignored, error);
  endtask

  task automatic expect_register(input bit [7:0] address, input access_kind_t kind, input bit [31:0] expected,
                                 input bit [31:0] mask, input string what);
    bit [31:0] value;
    reg_read(address, kind, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read %h, expected %h (mask %h)", what, value, expected, mask));
  endtask

  task automatic aon_cycles(input int count);
    repeat (count) @(negedge clk_aon);
  endtask

  // EDGES AT THE REQUESTS
  // Counts of clk_smp and clk_bb edges at each clk_aon edge, and at the clk_aon edge that first samples
  // reg_req, pwr_smp_stop_req or pwr_bb_stop_req. The next domain edge is the first that can follow the
  // request.
  longint smp_at_aon[64];  // clk_smp edges at the last 64 clk_aon edges, by aon_edge % 64
  longint bb_at_aon[64];
  longint request_smp_edge = 0;
  longint request_bb_edge = 0;
  longint request_aon_edge = 0;
  longint stop_smp_edge = 0;
  longint stop_bb_edge = 0;
  longint stop_aon_edge = 0;
  logic   request_level = 0;
  logic   stop_level = 0;
  logic   bb_stop_level = 0;

  always @(posedge clk_aon) begin
    smp_at_aon[aon_edge % 64] = smp_edge;
    bb_at_aon[aon_edge % 64] = bb_edge;
    smp_margin_at_aon[aon_edge % 64] = $realtime - smp_rise;
    bb_margin_at_aon[aon_edge % 64] = $realtime - bb_rise;
    if (reg_req === 1'b1 && request_level !== 1'b1) begin
      request_smp_edge = smp_edge;
      request_bb_edge = bb_edge;
      request_aon_edge = aon_edge;
    end
    if (pwr_smp_stop_req === 1'b1 && stop_level !== 1'b1) begin
      stop_smp_edge = smp_edge;
      stop_aon_edge = aon_edge;
    end
    if (pwr_bb_stop_req === 1'b1 && bb_stop_level !== 1'b1) begin
      stop_bb_edge = bb_edge;
      stop_aon_edge = aon_edge;
    end
    request_level = reg_req;
    stop_level = pwr_smp_stop_req;
    bb_stop_level = pwr_bb_stop_req;
  end

  // Domain edges counted at a recent clk_aon edge, and the distance from it to the nearest domain edge.
  // A distance of zero is a clk_aon edge in the same time step as a domain edge, whose order against
  // the design's flops is the simulator's choice.
  function automatic longint edges_at(int domain, longint aon_index);
    if (aon_index > aon_edge || aon_index <= aon_edge - 64) fail($sformatf("bench: clk_aon edge %0d is not among the last 64", aon_index));
    return domain ? bb_at_aon[aon_index % 64] : smp_at_aon[aon_index % 64];
  endfunction

  function automatic realtime margin_at(int domain, longint aon_index);
    if (aon_index > aon_edge || aon_index <= aon_edge - 64) fail($sformatf("bench: clk_aon edge %0d is not among the last 64", aon_index));
    return domain ? bb_margin_at_aon[aon_index % 64] : smp_margin_at_aon[aon_index % 64];
  endfunction

  // A prediction holds only while the clock runs on from its last edge with no slip or stop.
  function automatic void check_steady(int domain, string what);
    if (domain ? (!bb_clock_on || bb_slip > 0 || !bb_steady) : (!smp_clock_on || smp_slip > 0 || !smp_steady))
      fail($sformatf("bench: %s predicted while %s is off, slipping or not yet steady", what, domain ? "clk_bb" : "clk_smp"));
  endfunction

  // Edges of clk_smp (domain 0) or clk_bb that a clk_aon edge at the given time will have counted, from
  // the last edge and period measured, while the clock runs on with no slip or stop
  function automatic longint edges_by(int domain, realtime at);
    realtime interval;
    realtime last;
    longint count;
    check_steady(domain, "domain edges");
    interval = domain ? bb_interval : smp_interval;
    last = domain ? bb_rise : smp_rise;
    count = domain ? bb_edge : smp_edge;
    if (interval <= 0 || at < last) return count;
    return count + longint'($floor((at - last) / interval));
  endfunction

  // Time of the clk_aon edge that samples a request raised at the given count of falling edges from now
  function automatic realtime sampling_time(int falling_edges);
    return $realtime + (falling_edges + 0.5) * aon_period;
  endfunction

  // Time of a later clk_aon edge, from a falling edge of clk_aon
  function automatic realtime aon_edge_time(longint aon_index);
    return $realtime + (aon_index - aon_edge - 0.5) * aon_period;
  endfunction

  // The value written is in effect in the domain within 24 clk_aon cycles of the acknowledge.
  task automatic configure(input bit [7:0] address, input bit [31:0] value);
    bit smp_was_on;
    bit bb_was_on;
    smp_was_on = smp_traffic;
    bb_was_on = bb_traffic;
    if (address == ADDR_SMP_CFG) pause_smp();
    if (address == ADDR_BB_CFG) pause_bb();
    reg_write_word(address, value, SERVED_AON);
    note($sformatf("configuration %h = %h", address, value));
    aon_cycles(26);
    if (address == ADDR_SMP_CFG) smp_model.set_config(value);
    if (address == ADDR_BB_CFG) bb_model.set_config(value);
    smp_traffic = smp_was_on;
    bb_traffic = bb_was_on;
  endtask

  // TRAFFIC CONTROL
  task automatic pause_smp();
    int guard;
    smp_traffic = 0;
    guard = 0;
    while (pair_cycle >= 0 && guard < 100) begin
      @(negedge clk_smp);
      guard++;
    end
  endtask

  task automatic drain_smp();
    int guard;
    pause_smp();
    guard = 0;
    while (replica_queue.size() > 0 && guard < 100) begin
      @(negedge clk_smp);
      guard++;
    end
  endtask

  task automatic pause_bb();
    int guard;
    bb_traffic = 0;
    guard = 0;
    while ((tone_offered || bin_offered) && guard < 2000) begin
      @(negedge clk_bb);
      guard++;
    end
    if (guard >= 2000) fail("baseband transfers did not complete");
  endtask

  task automatic drain_bb();
    int guard;
    pause_bb();
    guard = 0;
    while (output_queue.size() > 0 && guard < 2000) begin
      @(negedge clk_bb);
      guard++;
    end
    if (guard >= 2000) fail($sformatf("%0d output bins not delivered", output_queue.size()));
  endtask

  task automatic wait_samples_delivered();
    int guard;
    guard = 0;
    while (sample_next < expected_samples.size() && gap_start < 0 && guard < 400) begin
      @(negedge clk_aon);
      guard++;
    end
  endtask

  // CLOCK STOP AND RESTART
  function automatic logic stopped_output(int domain);
    return (domain == 0) ? pwr_smp_stopped : pwr_bb_stopped;
  endfunction

  function automatic void domain_entered_reset(int domain);
    int lost;
    if (domain == 0) begin
      lost = 0;
      foreach (replica_queue[i]) if (!replica_queue[i].late) lost++;
      if (lost > 0) fail($sformatf("%0d replica words lost at an smp stop", lost));
      replica_queue.delete();
      smp_model.domain_reset();
      smp_held = 1;
      smp_stops++;
    end else begin
      if (output_queue.size() > 0) fail($sformatf("%0d output bins lost at a bb stop", output_queue.size()));
      output_queue.delete();
      bb_model.domain_reset();
      new_bb_epoch();
      bb_held = 1;
      bb_stops++;
      if (gap_start < 0) gap_start = sample_next + FIFO_DEPTH;
    end
  endfunction

  longint stopped_aon_edge = 0;  // clk_aon edge that raised pwr_*_stopped at the last stop

  task automatic perform_stop(input int domain);
    longint request_edge;
    int cycles;
    int guard;
    bit was_running;
    if (stop_now) stop_now = 0;
    else @(negedge clk_aon);
    was_running = stopped_output(domain) === 1'b0;
    if (domain == 0) begin
      pwr_smp_stop_req = 1;
      smp_ready = 0;
    end else begin
      pwr_bb_stop_req = 1;
      bb_ready = 0;
    end
    request_edge = aon_edge + 1;
    guard = 0;
    do begin
      @(negedge clk_aon);
      guard++;
    end while (stopped_output(domain) !== 1'b1 && guard < 200 && !por_event);
    if (por_event) return;
    stopped_aon_edge = aon_edge;
    cycles = int'(aon_edge - request_edge);
    if (cycles > max_stop_cycles) max_stop_cycles = cycles;
    if (cycles > 16)
      fail($sformatf("%s stop took %0d clk_aon cycles from the request, limit 16", domain ? "bb" : "smp", cycles));
    // Idle is trusted only when sampled from the third edge after stop_pending rises, and the sample
    // crosses two flops before the gate enable clears. With two cycles for the gate, a stop takes 7 or more.
    if (was_running && cycles < 7)
      fail($sformatf("%s stop took %0d clk_aon cycles from the request, at least 7 needed to trust idle",
                     domain ? "bb" : "smp", cycles));
    note($sformatf("%s stopped after %0d cycles", domain ? "bb" : "smp", cycles));
    domain_entered_reset(domain);
  endtask

  task automatic perform_clock_off(input int domain);
    @(negedge clk_aon);
    if (domain == 0) pwr_smp_clk_good = 0;
    else pwr_bb_clk_good = 0;
    #($urandom_range(4000) / 100.0);
    if (domain == 0) smp_clock_on = 0;
    else bb_clock_on = 0;
  endtask

  task automatic perform_restart(input int domain);
    longint condition_edge;
    int cycles;
    int guard;
    bit good_first;
    bit clock_was_off;
    clock_was_off = (domain == 0) ? !smp_clock_on : !bb_clock_on;
    if (clock_was_off) begin
      #($urandom_range(4000) / 100.0);
      if (domain == 0) smp_clock_on = 1;
      else bb_clock_on = 1;
      aon_cycles(1 + $urandom_range(3));
    end
    if (domain == 0) smp_held = 0;
    else bb_held = 0;

    good_first = $urandom_range(1);
    @(negedge clk_aon);
    if (clock_was_off && good_first) begin
      if (domain == 0) pwr_smp_clk_good = 1;
      else pwr_bb_clk_good = 1;
      aon_cycles($urandom_range(2));
    end
    if (domain == 0) pwr_smp_stop_req = 0;
    else pwr_bb_stop_req = 0;
    if (clock_was_off && !good_first) begin
      aon_cycles(1 + $urandom_range(2));
      if (domain == 0) pwr_smp_clk_good = 1;
      else pwr_bb_clk_good = 1;
    end
    condition_edge = aon_edge + 1;
    guard = 0;
    do begin
      @(negedge clk_aon);
      guard++;
    end while (stopped_output(domain) !== 1'b0 && guard < 200 && !por_event);
    if (por_event) return;
    cycles = int'(aon_edge - condition_edge);
    if (cycles > max_restart_cycles) max_restart_cycles = cycles;
    if (cycles > 32)
      fail($sformatf("%s restart took %0d clk_aon cycles to pwr_%s_stopped low, limit 32",
                     domain ? "bb" : "smp", cycles, domain ? "bb" : "smp"));
    note($sformatf("%s restarted after %0d cycles", domain ? "bb" : "smp", cycles));
    if (domain == 0) smp_ready = 1;
    else bb_ready = 1;
  endtask

  // STOP AND RESTART AGENT
  typedef enum int {POWER_IDLE, POWER_STOP, POWER_CLOCK_OFF, POWER_RESTART} power_command_t;
  power_command_t power_command = POWER_IDLE;
  int             power_domain = 0;

  initial begin : power_agent
    wait (clocks_go);
    forever begin
      wait (power_command != POWER_IDLE);
      case (power_command)
        POWER_STOP:      perform_stop(power_domain);
        POWER_CLOCK_OFF: perform_clock_off(power_domain);
        default:         perform_restart(power_domain);
      endcase
      power_command = POWER_IDLE;
    end
  end

  task automatic power_step(input power_command_t command, input int domain);
    power_domain = domain;
    power_command = command;
    wait (power_command == POWER_IDLE);
  endtask

  task automatic request_stop(input int domain);
    power_step(POWER_STOP, domain);
  endtask

  task automatic switch_clock_off(input int domain);
    power_step(POWER_CLOCK_OFF, domain);
  endtask

  task automatic restart(input int domain);
    power_step(POWER_RESTART, domain);
  endtask

  // Matches the words delivered after a bb stop to sample indices, using SMP_DROPS.
  task automatic resolve_drops();
    bit [31:0] drops;
    longint fresh;
    aon_cycles(12);
    reg_read(ADDR_SMP_DROPS, SERVED_DOMAIN, drops);
    fresh = longint'(drops) - drops_known;
    if (fresh < 0) fail($sformatf("SMP_DROPS went back from %0d to %0d", drops_known, drops));
    drops_known = drops;
    drops_counted += fresh;
    smp_model.count_drops(fresh);
    if (gap_start >= 0) begin
      if (fresh > 0 && sample_next < gap_start)
        fail($sformatf("%0d samples dropped with fewer than %0d words held in the FIFO", fresh, FIFO_DEPTH));
      if (sample_next >= gap_start) sample_next = gap_start + fresh;
      gap_start = -1;
      while (held_samples.size() > 0) compare_sample(held_samples.pop_front());
    end else if (fresh != 0) begin
      fail($sformatf("%0d samples dropped outside a bb stop", fresh));
    end
  endtask

  task automatic stop_and_restart(input int domain, input bit clock_off, input int hold_cycles);
    request_stop(domain);
    if (clock_off) switch_clock_off(domain);
    aon_cycles(hold_cycles);
    restart(domain);
  endtask

  // POWER-ON RESET
  task automatic check_reset_outputs(input string when);
    if (afe_rep_strobe !== 1'b0 || afe_rep_word !== '0 || bb_smp_valid !== 1'b0 || bb_smp_data !== '0 ||
        bb_bin_in_ready !== 1'b0 || bb_bin_out_valid !== 1'b0 || bb_bin_out_re !== '0 || bb_bin_out_im !== '0 ||
        bb_bin_out_last !== 1'b0 || bb_tone_ready !== 1'b0 || reg_ack !== 1'b0 || reg_error !== 1'b0 ||
        reg_rdata !== '0)
      fail($sformatf("an output is not low %s: rep %b/%h smp %b/%h ready %b/%b bin out %b/%h/%h/%b reg %b/%b/%h", when,
                     afe_rep_strobe, afe_rep_word, bb_smp_valid, bb_smp_data, bb_bin_in_ready, bb_tone_ready,
                     bb_bin_out_valid, bb_bin_out_re, bb_bin_out_im, bb_bin_out_last, reg_ack, reg_error, reg_rdata));
    if (pwr_smp_stopped !== 1'b1 || pwr_bb_stopped !== 1'b1)
      fail($sformatf("pwr_*_stopped not high %s", when));
  endtask

  function automatic void enter_power_on();
    in_power_on = 1;
    por_event = 1;
    smp_traffic = 0;
    bb_traffic = 0;
    smp_ready = 0;
    bb_ready = 0;
    smp_held = 0;
    bb_held = 0;
    pair_cycle = -1;
    afe_tx_strobe = 0;
    afe_adc_strobe = 0;
    bb_tone_valid = 0;
    bb_bin_in_valid = 0;
    replica_queue.delete();
    output_queue.delete();
    expected_samples.delete();
    held_samples.delete();
    sample_next = 0;
    gap_start = -1;
    drops_known = 0;
    new_bb_epoch();

    // change windows cut off by the reset
    smp_alternatives.delete();
    bb_alternatives.delete();
    smp_change_open = 0;
    bb_change_open = 0;
    smp_model.power_on();

    // The model clears its count of weights used before they were known, so the epoch is judged here.
    if (bb_model.unknown_reads > 0)
      fail($sformatf("bench: %0d weights used before they were known, before a power-on reset", bb_model.unknown_reads));
    bb_model.power_on();
    reg_req = 0;
  endfunction

  // Holds rst_n low for exactly its minimum of 8 clk_aon cycles and returns at the
  // negedge from which a register access is first sampled at release + 4 cycles.
  task automatic power_on_reset();
    longint release_edge;
    note($sformatf("rst_n low, %0d samples produced", smp_model.samples));
    rst_n = 0;
    enter_power_on();
    power_on_resets++;
    #1;
    check_reset_outputs("after rst_n falls");
    #(8.0 * aon_period - 2.0);
    check_reset_outputs("before rst_n rises");
    #(1.0 + $urandom_range(99) / 100.0);
    rst_n = 1;
    @(posedge clk_aon);
    release_edge = aon_edge;
    por_event = 0;
    in_power_on = 0;
    while (aon_edge < release_edge + 2) @(negedge clk_aon);
  endtask

  // Both domains start stopped and restart once clk_good is high and stop_req low.
  task automatic wait_domains_ready(input longint from_edge);
    int guard;
    guard = 0;
    while ((pwr_smp_stopped !== 1'b0 || pwr_bb_stopped !== 1'b0) && guard < 200) begin
      @(negedge clk_aon);
      guard++;
    end
    if (guard >= 200) fail("domains not ready after power-on");
    // The sequencer itself leaves reset three cycles after the release edge.
    if (aon_edge - from_edge > 36)
      fail($sformatf("domains ready %0d clk_aon cycles after reset release, limit 32 plus 4", aon_edge - from_edge));
    smp_ready = 1;
    bb_ready = 1;
  endtask

  task automatic read_identity();
    bit [31:0] value;
    reg_read(ADDR_ID, SERVED_AON, value);
    if (value[31:16] !== 16'hEC01 || value[15:8] !== metal_rev)
      fail($sformatf("ID reads %h", value));
    fir_taps = value[7:0];
    if (fir_taps < 36 || fir_taps > 60 || fir_taps % 6 != 0) begin
      fail($sformatf("FIR_TAPS %0d outside 36 to 60 in steps of 6", fir_taps));
      fir_taps = 48;
    end
  endtask

  task automatic start_up(input bit with_clear);
    longint release_edge;
    power_on_reset();
    release_edge = aon_edge - 2;
    read_identity();
    smp_model = new(fir_taps);
    wait_domains_ready(release_edge);
    if (with_clear) clear_memories(1);
  endtask

  // CLEAR
  task automatic wait_clear_done();
    bit [31:0] value;
    int guard;
    guard = 0;
    do begin
      reg_read(ADDR_STATUS, SERVED_AON, value);
      guard++;
    end while (value[5:4] != 0 && guard < 100);
    guard = 0;
    do begin
      reg_read(ADDR_SMP_STATE, SERVED_DOMAIN, value);
      guard++;
    end while ((value[4] || !value[5]) && guard < 100);
    if (guard >= 100) fail("smp CLEAR did not complete");
    guard = 0;
    do begin
      reg_read(ADDR_BB_STATE, SERVED_DOMAIN, value);
      guard++;
    end while ((value[3] || !value[4]) && guard < 200);
    if (guard >= 200) fail("bb CLEAR did not complete");
  endtask

  task automatic clear_memories(input bit wait_done);
    reg_write_word(ADDR_CMD, 32'h1, SERVED_AON);
    note("CLEAR written");
    smp_model.clear();
    bb_model.clear();
    if (wait_done) wait_clear_done();
  endtask

  // REGIONS
  int expected_swaps = 0;

  task automatic wait_swap(input int region);
    bit [31:0] value;
    int guard;
    guard = 0;
    do begin
      reg_read(ADDR_SMP_STATE, SERVED_DOMAIN, value);
      guard++;
    end while ((value[2:0] != region || value[3] || value[31:16] != expected_swaps[15:0]) && guard < 60);
    if (guard >= 60)
      fail($sformatf("swap to region %0d not seen in SMP_STATE (%h, %0d swaps expected)", region, value, expected_swaps));
  endtask

  // Returns once the smp domain holds the region in its bank. Sample traffic must be paused.
  task automatic settle_swap(input int region);
    if (smp_model.clear_done && region != smp_model.bank_region) begin
      expected_swaps++;
      wait_swap(region);
      if (!smp_model.swap(region)) fail("bench: swap loads T words of unknown value");
    end
  endtask

  task automatic force_region(input int region);
    pause_smp();
    hold_first_bin = 1;
    while (bin_offered && bin_current.first) @(negedge clk_bb);
    reg_write_word(ADDR_MAINS, (32'h1 << 21) | (region << 18) | 41667, SERVED_AON);
    aon_cycles(26);
    bb_model.set_region(region > 5 ? 5 : region);
    hold_first_bin = 0;
    settle_swap(region > 5 ? 5 : region);
    smp_traffic = 1;
  endtask

  // WINDOWS
  task automatic window_access(input bit write, input int macro, input int word, input bit [31:0] data,
                               input access_kind_t kind, output bit [31:0] value, output bit error);
    window_label = $sformatf(" (macro %0d word %0d)", macro, word);
    reg_write_word(ADDR_WIN_ADDR, (macro << 10) | word, SERVED_AON);
    reg_access(write, ADDR_WIN_DATA, data, kind, value, error);
    window_label = "";
    windows_checked++;
  endtask

  function automatic bit [31:0] model_word(int macro, int word, output bit known);
    known = 1;
    if (macro < MACRO_X0) begin
      known = bb_model.w_known[macro][word];
      return bb_model.w_image[macro][word];
    end
    if (macro < MACRO_T) return bb_model.x_image[macro - MACRO_X0][word];
    known = smp_model.t_known[word];
    return smp_model.t_image[word];
  endfunction

  task automatic window_check(input int macro, input int word, input access_kind_t kind, input string what);
    bit [31:0] value;
    bit [31:0] expected;
    bit error;
    bit known;
    window_access(0, macro, word, 0, kind, value, error);
    if (error) return;
    expected = model_word(macro, word, known);
    if (!known) fail($sformatf("bench: %s macro %0d word %0d has no known value", what, macro, word));
    else if (value !== expected)
      fail($sformatf("%s: macro %0d word %0d reads %h, model %h", what, macro, word, value, expected));
  endtask

  task automatic window_write(input int macro, input int word, input bit [31:0] data, input access_kind_t kind);
    bit [31:0] value;
    bit error;
    window_access(1, macro, word, data, kind, value, error);
    if (error) return;
    if (macro < MACRO_X0) bb_model.w_write(macro, word, data);
    else if (macro < MACRO_T) bb_model.x_write(macro - MACRO_X0, word, data[7:0]);
    else smp_model.t_write(word, data);
  endtask

  // COUNTERS
  task automatic check_smp_counters();
    bit [31:0] value;
    drain_smp();
    aon_cycles(4);
    expect_register(ADDR_SMP_SAMPLES, SERVED_DOMAIN, smp_model.samples, '1, "SMP_SAMPLES");
    expect_register(ADDR_SMP_DROPS, SERVED_DOMAIN, drops_known, '1, "SMP_DROPS");
  endtask

  task automatic check_bb_counters();
    drain_bb();
    aon_cycles(4);
    expect_register(ADDR_BB_BINS, SERVED_DOMAIN, bb_model.bin_count, '1, "BB_BINS");
    expect_register(ADDR_BB_SHORT, SERVED_DOMAIN, bb_model.short_symbols, '1, "BB_SHORT");
    expect_register(ADDR_BB_LONG, SERVED_DOMAIN, bb_model.long_symbols, '1, "BB_LONG");
    expect_register(ADDR_BB_TX_BAD, SERVED_DOMAIN, bb_model.bad_tx_symbols, '1, "BB_TX_BAD");
    expect_register(ADDR_BB_STATE, SERVED_DOMAIN, bb_model.state_fields() | bb_model.rx_region, 32'h0000_FF17,
                    "BB_STATE flags, counters and region");
  endtask

  // A new ADC phase is drawn only between pairs, so strobes stay 3 cycles apart.
  task automatic resume_smp();
    pause_smp();
    smp_phase = $urandom_range(2);
    smp_traffic = 1;
  endtask

  task automatic start_traffic(input int phase);
    pause_smp();
    smp_phase = phase;
    smp_traffic = 1;
    bb_traffic = 1;
  endtask

  // Initial per-tone echo of the baseband stream.
  function automatic void make_echo();
    for (int k = 0; k < TONES; k++) begin
      echo_re[k] = longint'($urandom_range(6000)) - 3000;
      echo_im[k] = longint'($urandom_range(6000)) - 3000;
    end
  endfunction

  // RESIDUAL POWER
  function automatic void check_sample_residual(string what);
    longint first_quarter;
    longint last_quarter;
    int quarter;
    quarter = residual.size() / 4;
    if (quarter < 50) begin
      fail($sformatf("%s: too few samples (%0d) to judge the residual", what, residual.size()));
      return;
    end
    first_quarter = 0;
    last_quarter = 0;
    for (int i = 0; i < quarter; i++) begin
      first_quarter += residual[i] / quarter;
      last_quarter += residual[residual.size() - 1 - i] / quarter;
    end
    $display("RESULT %s: mean square cancelled sample %0d in the first quarter, %0d in the last", what, first_quarter, last_quarter);
    if (last_quarter * 4 > first_quarter) fail($sformatf("%s: residual power did not fall by 6 dB", what));
  endfunction

  function automatic void check_bin_residual(string what);
    if (symbol_power.size() < 3) begin
      fail($sformatf("%s: only %0d cancelled symbols to judge the residual", what, symbol_power.size()));
      return;
    end
    $display("RESULT %s: output bin power %0d in the first cancelled symbol, %0d in the last (%0d symbols)",
             what, symbol_power[0], symbol_power[symbol_power.size()-1], symbol_power.size());
    if (symbol_power[symbol_power.size()-1] * 4 > symbol_power[0])
      fail($sformatf("%s: output bin power did not fall by 6 dB", what));
  endfunction

  // WORKLOAD RUN
  task automatic run_workload();
    int pairs;
    longint delivered;
    bit [31:0] value;
    if (!$value$plusargs("pairs=%d", pairs)) pairs = 3000;
    start_up(1);
    make_echo();
    configure(ADDR_SMP_CFG, SMP_ADAPTING);
    configure(ADDR_BB_CFG, BB_ADAPTING);
    bb_continuous = 1;

    // tones run half a symbol ahead of the bins, and the ADC strobe trails the transmit strobe
    smp_phase = 1;
    bb_traffic = 1;
    bins_paused = 1;
    while (tones_sent < 200) @(negedge clk_bb);
    bins_paused = 0;

    measuring_samples = 1;
    measuring_bins = 1;
    measure_first_sample = adc_count;
    smp_traffic = 1;

    // window accesses inside the measurement window
    aon_cycles(40);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 3; i++) window_check(1 + $urandom_range(4), $urandom_range(511), SERVED_DOMAIN, "W of an inactive region");
      window_check(0, $urandom_range(TONES - 1), REFUSED_IN_DOMAIN, "W of the active region");
      window_check(MACRO_X0 + $urandom_range(1), $urandom_range(1023), REFUSED, "X with TONE_EN set");
      window_check(MACRO_T, 34 * (1 + $urandom_range(4)) + $urandom_range(27), SERVED_DOMAIN, "T of an inactive region");
      value = $urandom;
      window_write(MACRO_T, 34 * 5 + 30 + round, value, SERVED_DOMAIN);
      window_check(MACRO_T, 34 * 5 + 30 + round, SERVED_DOMAIN, "T written during traffic");
      value = $urandom;
      window_write(3, 480 + round, value, SERVED_DOMAIN);
      window_check(3, 480 + round, SERVED_DOMAIN, "W written during traffic");
      aon_cycles(20);
    end
    while (measured_pairs < pairs) @(negedge clk_aon);
    measuring_samples = 0;
    pause_smp();
    measuring_bins = 0;
    pause_bb();

    drain_smp();
    drain_bb();
    wait_samples_delivered();
    delivered = sample_next - measure_first_sample;
    if (delivered > measured_adc) delivered = measured_adc;
    if (delivered != measured_adc)
      fail($sformatf("%0d of the %0d samples of the measurement window delivered", delivered, measured_adc));

    // the window spans every ADC edge it offered plus the period after the last one
    $display("FIGURE sample_cycles %0.3f", real'(measure_last_edge - measure_first_edge + 3) / real'(delivered));
    $display("FIGURE bin_cycles %0.3f", real'(last_out_edge - first_out_edge) / real'(bins_measured - 1));
    check_sample_residual("workload smp");
    check_bin_residual("workload bb");
    check_smp_counters();
    check_bb_counters();
    $display("CHECKED workload: %0d pairs at full rate (ADC phase %0d), %0d replica words (latency max %0d), %0d samples, %0d bins, %0d window accesses",
             pairs, smp_phase, replicas_checked, max_replica_latency, samples_checked, bins_checked, windows_checked);
  endtask

  // RESTART RUN
  task automatic bb_stop_cycle(input bit clock_off, input int hold_cycles);
    int ready_drop_cycles;
    pause_bb();
    ready_drop_cycles = $urandom_range(3);
    if (ready_drop_cycles > 0) begin
      @(negedge clk_bb);
      smp_ready_forced_low = 1;
      repeat (ready_drop_cycles - 1) @(negedge clk_bb);
    end
    request_stop(1);
    if (clock_off) switch_clock_off(1);
    aon_cycles(hold_cycles);
    restart(1);
    smp_ready_forced_low = 0;
    if (smp_ready) resolve_drops();
    bb_traffic = 1;
  endtask

  // With right_after_adc the request is sampled by the first clk_aon edge after the last ADC word.
  task automatic smp_stop_cycle(input bit clock_off, input int hold_cycles, input bit right_after_adc);
    if (right_after_adc) begin
      smp_traffic = 0;
      while (pair_cycle >= 0 && pair_cycle <= smp_phase) @(negedge clk_smp);
      smp_stops_after_adc++;
    end else begin
      pause_smp();
      aon_cycles($urandom_range(3));
    end
    request_stop(0);
    pause_smp();
    if (clock_off) switch_clock_off(0);
    aon_cycles(hold_cycles);
    restart(0);
    resume_smp();
  endtask

  int stops_in_swap = 0;
  int stops_in_smp_clear = 0;
  int stops_in_bb_clear = 0;
  int restart_region = 0;

  task automatic poll_state(input bit [7:0] address, input int bit_index, output bit seen);
    bit [31:0] value;
    seen = 0;
    for (int i = 0; i < 12 && !seen; i++) begin
      reg_read(address, SERVED_DOMAIN, value);
      seen = value[bit_index];
    end
  endtask

  task automatic hold_for_region();
    pause_smp();
    hold_first_bin = 1;
    while (bin_offered && bin_current.first) @(negedge clk_bb);
  endtask

  // The stop request follows SMP_STATE showing the swap running.
  task automatic stop_during_swap();
    bit seen;
    hold_for_region();
    restart_region = (restart_region + 1 + $urandom_range(3)) % 6;
    reg_write_word(ADDR_MAINS, (32'h1 << 21) | (restart_region << 18) | 41667, SERVED_AON);
    poll_state(ADDR_SMP_STATE, 3, seen);
    request_stop(0);
    if (seen) stops_in_swap++;
    aon_cycles(26);
    bb_model.set_region(restart_region);
    hold_first_bin = 0;
    if ($urandom_range(1)) switch_clock_off(0);
    aon_cycles($urandom_range(10));
    restart(0);
    settle_swap(restart_region);
    resume_smp();
  endtask

  // CLEAR with both domains quiet, each stopped while its clear runs.
  task automatic stop_during_clear();
    bit seen;
    pause_smp();
    drain_bb();
    reg_write_word(ADDR_CMD, 32'h1, SERVED_AON);
    smp_model.clear();
    bb_model.clear();
    poll_state(ADDR_SMP_STATE, 4, seen);
    request_stop(0);
    if (seen) stops_in_smp_clear++;
    aon_cycles($urandom_range(10));
    restart(0);
    poll_state(ADDR_BB_STATE, 3, seen);
    request_stop(1);
    if (seen) stops_in_bb_clear++;
    aon_cycles($urandom_range(10));
    restart(1);
    resolve_drops();
    wait_clear_done();
    resume_smp();
    bb_traffic = 1;
  endtask

  // A CLEAR or a region change written while smp is stopped is taken after the restart.
  task automatic change_while_stopped(input bit clear);
    pause_smp();
    if (clear) drain_bb();
    else hold_for_region();
    request_stop(0);
    if (clear) begin
      reg_write_word(ADDR_CMD, 32'h1, SERVED_AON);
      expect_register(ADDR_STATUS, SERVED_AON, 32'h14, 32'h14, "STATUS with a CLEAR pending for stopped smp");
      smp_model.clear();
      bb_model.clear();
    end else begin
      restart_region = (restart_region + 1 + $urandom_range(3)) % 6;
      reg_write_word(ADDR_MAINS, (32'h1 << 21) | (restart_region << 18) | 41667, SERVED_AON);
      aon_cycles(26);
      bb_model.set_region(restart_region);
      hold_first_bin = 0;
    end
    if ($urandom_range(1)) switch_clock_off(0);
    aon_cycles($urandom_range(10));
    restart(0);
    if (clear) wait_clear_done();
    settle_swap(restart_region);
    resume_smp();
    bb_traffic = 1;
  endtask

  // The peer lowers the request before pwr_smp_stopped rises: the stop completes, then restarts.
  task automatic cancelled_stop();
    longint request_edge;
    int guard;
    pause_smp();
    @(negedge clk_aon);
    pwr_smp_stop_req = 1;
    smp_ready = 0;
    request_edge = aon_edge + 1;
    aon_cycles(1 + $urandom_range(2));
    if (pwr_smp_stopped === 1'b1) fail("smp stopped before the cancel, no cancelled stop tested");
    pwr_smp_stop_req = 0;
    guard = 0;
    while (pwr_smp_stopped !== 1'b1 && guard < 100) begin
      @(negedge clk_aon);
      guard++;
    end
    if (aon_edge - request_edge > 16) fail($sformatf("cancelled smp stop took %0d clk_aon cycles", aon_edge - request_edge));
    domain_entered_reset(0);
    smp_held = 0;
    guard = 0;
    while (pwr_smp_stopped !== 1'b0 && guard < 100) begin
      @(negedge clk_aon);
      guard++;
    end
    if (aon_edge - request_edge > 48) fail($sformatf("cancelled smp stop restarted after %0d clk_aon cycles", aon_edge - request_edge));
    smp_ready = 1;
    resume_smp();
  endtask

  // STOPS AROUND THE LAST ADC WORD
  // A clk_smp stop requested at each clk_smp offset from 12 edges before to 12 after the last ADC word.
  // The word is planned against the first clk_smp edge after the clk_aon edge that will sample the
  // request, predicted from the last clk_smp edge and period measured; the offset reached is measured
  // and the next plan corrected. The lead from the plan to the request must hold LAST_WORD_EDGES clk_smp
  // edges, so that a word planned 12 edges before the request still lies ahead of the plan. It grows
  // beyond LAST_WORD_LEAD clk_aon cycles for a clk_smp period above about 13.7 ns.
  // A clk_smp edge in the time step of the sampling edge leaves the offset to the simulator's order of
  // events. Such a stop is not counted and leaves the correction as it is.
  localparam int LAST_WORD_SPAN = 12;
  localparam int LAST_WORD_LEAD = 6;  // clk_aon cycles from the plan to the request, at least
  localparam int LAST_WORD_EDGES = LAST_WORD_SPAN + 7;

  bit [2*LAST_WORD_SPAN:0] last_word_offsets = 0;
  int late_taken = 0;
  int late_refused = 0;

  // After the restart SMP_SAMPLES tells how many late ADC words were taken, and the replica words how
  // many transmit words. The model is set back and given only those, in order.
  task automatic settle_late_words();
    bit [31:0] produced;
    longint taken_adc;
    int adc_words;
    int counted;
    bit refused;
    watching_late_words = 0;
    if (late_words.size() == 0) return;
    reg_read(ADDR_SMP_SAMPLES, SERVED_DOMAIN, produced);
    taken_adc = longint'(produced) - samples_before_late;
    adc_words = 0;
    foreach (late_words[i]) if (late_words[i].convert) adc_words++;
    if (taken_adc < 0 || taken_adc > adc_words) begin
      fail($sformatf("SMP_SAMPLES reads %0d after a stop, %0d to %0d expected", produced, samples_before_late,
                     samples_before_late + adc_words));
      taken_adc = (taken_adc < 0) ? 0 : adc_words;
    end

    counted = 0;
    foreach (late_words[i]) begin
      if (late_words[i].convert) late_words[i].taken = counted++ < taken_adc;
      else late_words[i].taken = late_replicas.exists(late_words[i].index);
    end
    refused = 0;
    foreach (late_words[i]) begin
      if (!late_words[i].taken) refused = 1;
      else if (refused) fail($sformatf("%s word of clk_smp edge %0d taken after a word before it was left out",
                                       late_words[i].convert ? "ADC" : "transmit", late_words[i].at_edge));
      if (late_words[i].taken) late_taken++;
      else late_refused++;
    end

    if (refused) begin
      smp_model = model_before_late;
      foreach (late_words[i]) begin
        if (!late_words[i].taken) continue;
        if (late_words[i].convert) void'(smp_model.convert(late_words[i].at_edge, late_words[i].word));
        else void'(smp_model.transmit(late_words[i].at_edge, late_words[i].word));
      end
      smp_model.domain_reset();
      while (expected_samples.size() > samples_before_late + taken_adc) void'(expected_samples.pop_back());
    end
    if (smp_model.samples != produced)
      fail($sformatf("SMP_SAMPLES reads %0d after a stop, model %0d", produced, smp_model.samples));
    late_words.delete();
    late_replicas.delete();
  endtask

  task automatic stop_at_last_word(input int offset, inout int correction);
    longint request_edge;
    longint last_edge;
    int reached;
    int lead;
    pause_smp();
    repeat (3) @(negedge clk_smp);
    smp_phase = (offset + LAST_WORD_SPAN) % 3;
    @(negedge clk_aon);
    lead = int'($ceil(LAST_WORD_EDGES * smp_interval / aon_period - 0.5));
    if (lead < LAST_WORD_LEAD) lead = LAST_WORD_LEAD;
    request_edge = edges_by(0, sampling_time(lead)) + 1;
    last_edge = request_edge + offset + correction;
    last_adc_due = last_edge;
    watching_late_words = 1;
    smp_traffic = 1;
    aon_cycles(lead - 1);
    request_stop(0);
    smp_traffic = 0;
    last_adc_due = -1;
    if (last_adc_edge != last_edge) fail($sformatf("bench: last ADC word at clk_smp edge %0d, planned %0d", last_adc_edge, last_edge));
    reached = int'(last_adc_edge - (stop_smp_edge + 1));
    if (margin_at(0, stop_aon_edge) == 0) begin
      note($sformatf("stop at offset %0d: a clk_smp edge in the time step of the sampling edge, not counted", reached));
    end else begin
      correction += offset - reached;
      if (reached >= -LAST_WORD_SPAN && reached <= LAST_WORD_SPAN) last_word_offsets[reached + LAST_WORD_SPAN] = 1;
    end
    aon_cycles($urandom_range(4));
    restart(0);
    settle_late_words();
    wait_samples_delivered();
    if (sample_next != expected_samples.size())
      fail($sformatf("%0d cancelled samples not delivered after a stop at offset %0d", expected_samples.size() - sample_next, reached));
    resume_smp();
  endtask

  // Requests before the last word break the stop order on purpose, so the words after them are
  // judged by what the domain took.
  task automatic stops_around_last_word();
    int correction;
    correction = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int offset = -LAST_WORD_SPAN; offset <= LAST_WORD_SPAN; offset++) begin
        if (last_word_offsets[offset + LAST_WORD_SPAN]) continue;
        aon_cycles(10 + $urandom_range(10));
        stop_at_last_word(offset, correction);
      end
    if (last_word_offsets != '1) fail($sformatf("bench: stop requests reached only offsets %b around the last ADC word", last_word_offsets));
  endtask

  // BB STOP AND RESTART CORNERS
  // The request is raised at the falling edge that first sees pwr_bb_stopped low, while the idle flag
  // in the sequencer's synchronizer still dates from before the ports opened.
  task automatic bb_stop_when_ready();
    request_stop(1);
    aon_cycles(2 + $urandom_range(8));
    restart(1);
    stop_now = 1;
    request_stop(1);
    aon_cycles(2 + $urandom_range(8));
    restart(1);
  endtask

  // The request returns two cycles into the restart, before the configuration load ends. bb_held stays
  // set, so no port may open, and pwr_bb_stopped must be high from the stop budget on.
  task automatic bb_stop_during_load();
    request_stop(1);
    aon_cycles(2 + $urandom_range(8));
    pwr_bb_stop_req = 0;
    aon_cycles(2);
    pwr_bb_stop_req = 1;
    aon_cycles(16);
    repeat (32) begin
      @(negedge clk_aon);
      if (pwr_bb_stopped !== 1'b1) fail("pwr_bb_stopped low 16 cycles after a stop request taken during the load");
    end
    restart(1);
  endtask

  // The request falls while the restarted clock settles, and pwr_bb_clk_good rises 40 cycles later.
  task automatic bb_late_clock_good();
    request_stop(1);
    switch_clock_off(1);
    aon_cycles(2 + $urandom_range(8));
    bb_clock_on = 1;
    aon_cycles(2);
    pwr_bb_stop_req = 0;
    aon_cycles(40);
    pwr_bb_clk_good = 1;
    restart(1);
  endtask

  // bb_smp_ready stays low, so that the drops of both stops form one gap.
  task automatic bb_restart_corners();
    for (int corner = 0; corner < 6; corner++) begin
      aon_cycles(10 + $urandom_range(50));
      pause_bb();
      smp_ready_forced_low = 1;
      case (corner % 3)
        0: bb_stop_when_ready();
        1: bb_stop_during_load();
        default: bb_late_clock_good();
      endcase
      smp_ready_forced_low = 0;
      if (smp_ready) resolve_drops();
      bb_traffic = 1;
    end
  endtask

  task automatic run_restart();
    int stops;
    int smp_done;
    int bb_done;
    if (!$value$plusargs("stops=%d", stops)) stops = 20;
    start_up(1);
    make_echo();
    configure(ADDR_SMP_CFG, SMP_ADAPTING);
    configure(ADDR_BB_CFG, BB_ADAPTING);
    bb_continuous = 1;
    start_traffic($urandom_range(2));
    restart_region = 0;
    smp_done = 0;
    bb_done = 0;
    while (smp_done < stops || bb_done < stops) begin
      aon_cycles(10 + $urandom_range(50));
      if (smp_done < stops && (bb_done >= stops || $urandom_range(1))) begin
        case (smp_done % 10)
          1: cancelled_stop();
          3, 7: stop_during_swap();
          5: change_while_stopped(0);
          6: stop_during_clear();
          9: change_while_stopped(1);
          default: smp_stop_cycle($urandom_range(1), $urandom_range(20), smp_done % 4 == 0);
        endcase
        smp_done++;
      end else begin
        bb_stop_cycle($urandom_range(1), $urandom_range(20));
        bb_done++;
      end
    end
    if (stops_in_swap == 0) fail("no smp stop met a running swap");
    if (stops_in_smp_clear == 0 || stops_in_bb_clear == 0) fail("no stop met a running CLEAR in each domain");
    bb_restart_corners();
    stops_around_last_word();
    aon_cycles(100);
    pause_smp();
    pause_bb();
    drain_bb();
    wait_samples_delivered();
    check_smp_counters();
    check_bb_counters();
    if (samples_checked + drops_known != smp_model.samples || sample_next != smp_model.samples)
      fail($sformatf("%0d samples delivered and %0d dropped, %0d produced", samples_checked, drops_known, smp_model.samples));
    $display("CHECKED restart: %0d smp stops (%0d right after an ADC word, %0d in a swap, %0d in a CLEAR) and %0d bb stops (%0d in a CLEAR), stop max %0d, restart max %0d clk_aon cycles",
             smp_stops, smp_stops_after_adc, stops_in_swap, stops_in_smp_clear, bb_stops, stops_in_bb_clear, max_stop_cycles, max_restart_cycles);
    $display("CHECKED restart: %0d samples bit-exact by index, %0d dropped and counted, %0d replica words, %0d bins, %0d tones",
             samples_checked, drops_counted, replicas_checked, bins_checked, tones_sent);
    $display("CHECKED restart: smp stop requests at %0d of %0d clk_smp offsets from %0d edges before to %0d after the last ADC word, %0d words strobed after the request taken and %0d left out, each taken word in full",
             $countones(last_word_offsets), 2 * LAST_WORD_SPAN + 1, LAST_WORD_SPAN, LAST_WORD_SPAN, late_taken, late_refused);
  endtask

  // RESETS RUN
  // Starts a register access that crosses into a domain and cuts it with rst_n after the given cycles.
  task automatic reset_during_access(input int offset, input bit bb_side);
    bit [31:0] value;
    fork
      begin
        if (bb_side) reg_read(ADDR_BB_BINS, SERVED_OR_REFUSED, value);
        else reg_read(ADDR_SMP_SAMPLES, SERVED_OR_REFUSED, value);
      end
      begin
        @(negedge clk_aon);
        aon_cycles(offset);
        #($urandom_range(3900) / 100.0);
        power_on_reset();
      end
    join
  endtask

  task automatic reset_during_stop(input int offset, input bit bb_side);
    fork
      begin
        if (bb_side) pause_bb();
        else pause_smp();
        request_stop(bb_side);
      end
      begin
        aon_cycles(offset + 2);
        #($urandom_range(3900) / 100.0);
        power_on_reset();
      end
    join
    pwr_smp_stop_req = 0;
    pwr_bb_stop_req = 0;
  endtask

  // The write opens a change window as in traffic, and the reset ends it by dropping every copy.
  task automatic reset_during_configuration(input int offset);
    open_smp_change(0, SMP_FILTERING);
    fork
      reg_write_word(ADDR_SMP_CFG, SMP_FILTERING, SERVED_AON);
      begin
        @(negedge clk_aon);
        aon_cycles(offset);
        #($urandom_range(3900) / 100.0);
        power_on_reset();
      end
    join
  endtask

  // After each reset the first access is sampled 4 cycles after the release edge.
  task automatic recover_from_reset(input int round);
    longint release_edge;
    bit [31:0] value;
    release_edge = aon_edge - 2;
    if (round % 2 == 0) begin
      read_identity();
    end else begin
      reg_read(ADDR_SMP_SAMPLES, SERVED_OR_REFUSED, value);
      if (value != 0) fail($sformatf("SMP_SAMPLES reads %0d at the first access after reset", value));
    end
    wait_domains_ready(release_edge);
    expect_register(ADDR_SMP_CFG, SERVED_AON, 32'h0000_9030, 32'h0000_FFFF, "SMP_CFG after reset");
    expect_register(ADDR_SMP_STATE, SERVED_DOMAIN, 0, 32'hFFFF_003F, "SMP_STATE after reset");
    expect_register(ADDR_BB_STATE, SERVED_DOMAIN, 0, 32'h0000_FF1F, "BB_STATE after reset");
    // the rounds that cut a configuration write also adapt, so the write shows in the outputs
    if (round % 3 == 2 || round % 8 == 2) clear_memories(1);
    configure(ADDR_SMP_CFG, SMP_ADAPTING);
    configure(ADDR_BB_CFG, BB_ADAPTING);
    start_traffic($urandom_range(2));
  endtask

  task automatic run_resets();
    int rounds;
    int offset;
    bit [31:0] value;
    if (!$value$plusargs("resets=%d", rounds)) rounds = 24;
    start_up(1);
    make_echo();
    configure(ADDR_SMP_CFG, SMP_ADAPTING);
    configure(ADDR_BB_CFG, BB_ADAPTING);
    bb_continuous = 1;
    smp_gap_max = 4;
    start_traffic($urandom_range(2));
    for (int round = 0; round < rounds; round++) begin
      aon_cycles(20 + $urandom_range(40));
      offset = round / 2;
      case (round % 4)
        0: reset_during_access(offset, 0);
        1: reset_during_access(offset, 1);
        2: reset_during_stop(offset % 16, (round / 4) % 2);
        default: begin
          if (round % 8 == 3) reset_during_configuration(offset % 12);
          else begin
            #($urandom_range(39999) / 100.0);
            power_on_reset();
          end
        end
      endcase
      recover_from_reset(round);
    end

    // domain resets alone, with the other domains in traffic
    for (int round = 0; round < 8; round++) begin
      aon_cycles(20 + $urandom_range(40));
      if (round % 2 == 0) begin
        pause_smp();
        request_stop(0);
        aon_cycles($urandom_range(4));
        restart(0);
        access_now = 1;
        expect_register(ADDR_SMP_SAMPLES, SERVED_DOMAIN, smp_model.samples, '1, "SMP_SAMPLES at the first access after an smp restart");
        resume_smp();
      end else begin
        pause_bb();
        request_stop(1);
        aon_cycles($urandom_range(4));
        restart(1);
        access_now = 1;
        expect_register(ADDR_BB_BINS, SERVED_DOMAIN, bb_model.bin_count, '1, "BB_BINS at the first access after a bb restart");
        resolve_drops();
        bb_traffic = 1;
      end
    end
    aon_cycles(60);
    pause_smp();
    pause_bb();
    drain_bb();
    wait_samples_delivered();
    check_smp_counters();
    check_bb_counters();
    $display("CHECKED resets: %0d power-on resets of 8 clk_aon cycles (in register transfers, stops, configuration loads and traffic), %0d smp and %0d bb domain resets, %0d samples, %0d bins, %0d replica words, %0d accesses",
             power_on_resets - 1, smp_stops, bb_stops, samples_checked, bins_checked, replicas_checked, accesses_checked);
  endtask

  // RESET LENGTH RUN
  // Stops the domains of the mask with one request edge. With restart_now the requests fall at the
  // edge that first sees every domain stopped, which gives each domain reset its minimum length.
  task automatic minimum_domain_resets(input bit [1:0] domains, input bit restart_now);
    longint request_edge;
    longint condition_edge;
    int cycles;
    int guard;
    @(negedge clk_aon);
    if (domains[0]) begin
      pwr_smp_stop_req = 1;
      smp_ready = 0;
    end
    if (domains[1]) begin
      pwr_bb_stop_req = 1;
      bb_ready = 0;
    end
    request_edge = aon_edge + 1;
    guard = 0;
    do begin
      @(negedge clk_aon);
      guard++;
    end while ((domains[0] && pwr_smp_stopped !== 1'b1 || domains[1] && pwr_bb_stopped !== 1'b1) && guard < 200);
    cycles = int'(aon_edge - request_edge);
    if (cycles > max_stop_cycles) max_stop_cycles = cycles;
    if (cycles > 16) fail($sformatf("stop of domains %b took %0d clk_aon cycles from the request, limit 16", domains, cycles));
    if (domains[0]) domain_entered_reset(0);
    if (domains[1]) domain_entered_reset(1);
    if (!restart_now) return;

    smp_held = 0;
    bb_held = 0;
    pwr_smp_stop_req = 0;
    pwr_bb_stop_req = 0;
    condition_edge = aon_edge + 1;
    guard = 0;
    do begin
      @(negedge clk_aon);
      guard++;
    end while ((domains[0] && pwr_smp_stopped !== 1'b0 || domains[1] && pwr_bb_stopped !== 1'b0) && guard < 200);
    cycles = int'(aon_edge - condition_edge);
    if (cycles > max_restart_cycles) max_restart_cycles = cycles;
    if (cycles > 32) fail($sformatf("restart of domains %b took %0d clk_aon cycles, limit 32", domains, cycles));
    if (domains[0]) smp_ready = 1;
    if (domains[1]) bb_ready = 1;
  endtask

  // After a power-on reset the first access is sampled 4 cycles after the release edge, alternately
  // to an aon register and to a domain register, which is refused or reads its reset value. Every
  // fourth round clears the memories, so that later resets also meet adapting traffic.
  task automatic resume_after_power_on(input int round);
    longint release_edge;
    bit [31:0] value;
    release_edge = aon_edge - 2;
    if (round % 2 == 0) begin
      read_identity();
    end else begin
      reg_read(ADDR_BB_BINS, SERVED_OR_REFUSED, value);
      if (value != 0) fail($sformatf("BB_BINS reads %0d at the first access after reset", value));
    end
    wait_domains_ready(release_edge);
    expect_register(ADDR_SMP_STATE, SERVED_DOMAIN, 0, 32'hFFFF_003F, "SMP_STATE after reset");
    if (round % 4 == 1) clear_memories(1);
    configure(ADDR_SMP_CFG, SMP_ADAPTING);
    configure(ADDR_BB_CFG, BB_ADAPTING);
    start_traffic($urandom_range(2));
  endtask

  int first_accesses = 0;

  task automatic run_reset_length();
    int rounds;
    int kinds[5];
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 15;
    start_up(1);
    make_echo();
    configure(ADDR_SMP_CFG, SMP_ADAPTING);
    configure(ADDR_BB_CFG, BB_ADAPTING);
    bb_continuous = 1;
    smp_gap_max = 4;
    start_traffic($urandom_range(2));
    kinds = '{default: 0};
    for (int round = 0; round < rounds; round++) begin
      aon_cycles(20 + $urandom_range(40));
      kinds[round % 5]++;
      case (round % 5)
        // smp alone, with bins and tones running; strobes resume in the first cycle after ready
        0: begin
          pause_smp();
          minimum_domain_resets(2'b01, 1);
          access_now = 1;
          resume_smp();
          expect_register(ADDR_SMP_DROPS, SERVED_DOMAIN, drops_known, '1, "SMP_DROPS at the first access after an smp domain reset");
          first_accesses++;
        end
        // bb alone, with strobes running; bins and tones are offered from the first cycle after ready
        1: begin
          pause_bb();
          minimum_domain_resets(2'b10, 1);
          access_now = 1;
          bb_traffic = 1;
          expect_register(ADDR_BB_SHORT, SERVED_DOMAIN, bb_model.short_symbols, '1, "BB_SHORT at the first access after a bb domain reset");
          first_accesses++;
          resolve_drops();
        end
        // smp and bb together
        2: begin
          pause_smp();
          pause_bb();
          minimum_domain_resets(2'b11, 1);
          access_now = 1;
          resume_smp();
          bb_traffic = 1;
          expect_register(ADDR_SMP_DROPS, SERVED_DOMAIN, drops_known, '1, "SMP_DROPS at the first access after both domain resets");
          first_accesses++;
          resolve_drops();
        end
        // rst_n while both domains are held in their domain resets
        3: begin
          pause_smp();
          pause_bb();
          minimum_domain_resets(2'b11, 0);
          #($urandom_range(3900) / 100.0);
          power_on_reset();
          pwr_smp_stop_req = 0;
          pwr_bb_stop_req = 0;
          resume_after_power_on(round);
          first_accesses++;
        end
        // rst_n alone, at a random phase of the traffic
        default: begin
          #($urandom_range(39999) / 100.0);
          power_on_reset();
          resume_after_power_on(round);
          first_accesses++;
        end
      endcase
    end
    aon_cycles(60);
    pause_smp();
    pause_bb();
    drain_bb();
    wait_samples_delivered();
    check_smp_counters();
    check_bb_counters();
    $display("CHECKED reset_length: rst_n of 8 clk_aon cycles %0d times alone and %0d times over both domain resets, minimum domain resets of smp %0d, bb %0d and both %0d times, %0d first-cycle accesses, stop max %0d, restart max %0d clk_aon cycles",
             kinds[4], kinds[3], kinds[0], kinds[1], kinds[2], first_accesses, max_stop_cycles, max_restart_cycles);
    $display("CHECKED reset_length: %0d samples, %0d dropped and counted, %0d bins, %0d replica words, %0d accesses",
             samples_checked, drops_counted, bins_checked, replicas_checked, accesses_checked);
  endtask

  // RESET CROSSING RUN
  // A domain stop requested in each cycle of a register access into that domain. The access is
  // served with the right value or refused at once.
  int served_in_stop = 0;
  int refused_in_stop = 0;

  task automatic stop_during_access(input int domain, input int offset);
    bit [31:0] value;
    bit error;
    bit [31:0] expected;
    if (domain == 0) drain_smp();
    else drain_bb();
    aon_cycles(4);
    expected = (domain == 0) ? smp_model.samples : bb_model.bin_count;
    fork
      begin
        reg_access(0, domain == 0 ? ADDR_SMP_SAMPLES : ADDR_BB_BINS, 0, SERVED_OR_REFUSED, value, error);
        if (error) refused_in_stop++;
        else served_in_stop++;
        if (!error && value != expected)
          fail($sformatf("%s counter reads %0d during a stop, model %0d", domain ? "BB_BINS" : "SMP_SAMPLES", value, expected));
      end
      begin
        aon_cycles(offset);
        request_stop(domain);
      end
    join
    restart(domain);
    if (domain == 0) begin
      resume_smp();
    end else begin
      resolve_drops();
      bb_traffic = 1;
    end
  endtask

  // The configuration written is the one in force, so that the load crosses into smp while traffic
  // runs and the model needs no edge for it, whichever cycle of the load the reset cuts.
  task automatic reset_during_load(input int offset);
    fork
      reg_write_word(ADDR_SMP_CFG, SMP_ADAPTING, SERVED_AON);
      begin
        @(negedge clk_aon);
        aon_cycles(offset);
        #($urandom_range(3900) / 100.0);
        power_on_reset();
      end
    join
  endtask

  // One transmit and ADC pair after a random number of idle smp cycles, then a stop of either domain
  // from the given clk_aon cycle after the ADC word, so the stop meets the sample in each stage of
  // its way through the FIFO and its pointer synchronizers.
  task automatic stop_during_sample(input int domain, input int offset);
    longint count;
    pause_smp();
    if (domain == 1) pause_bb();
    aon_cycles(2);
    repeat ($urandom_range(5)) @(negedge clk_smp);
    count = adc_count;
    smp_traffic = 1;
    while (adc_count == count) @(negedge clk_smp);
    smp_traffic = 0;
    aon_cycles(offset);
    request_stop(domain);
    restart(domain);
    if (domain == 0) begin
      resume_smp();
    end else begin
      resolve_drops();
      bb_traffic = 1;
      resume_smp();
    end
  endtask

  // SMP_DROPS read while bb is stopped and samples are being dropped, so the counter crosses into
  // aon as it counts. Every read lies between the last resolved count and that plus the samples
  // produced since the stop, and no read is below the one before.
  task automatic drops_while_stopped();
    bit [31:0] value;
    longint previous;
    longint produced_before;
    int rising;
    pause_bb();
    request_stop(1);
    produced_before = smp_model.samples;
    previous = drops_known;
    rising = 0;
    for (int i = 0; i < 8; i++) begin
      reg_read(ADDR_SMP_DROPS, SERVED_DOMAIN, value);
      if (value < previous || value > drops_known + (smp_model.samples - produced_before))
        fail($sformatf("SMP_DROPS reads %0d while bb is stopped, after %0d, with at most %0d possible", value, previous,
                       drops_known + (smp_model.samples - produced_before)));
      if (value > previous) rising++;
      previous = value;
    end
    if (rising < 2) fail($sformatf("SMP_DROPS rose only %0d times in 8 reads while bb was stopped", rising));
    restart(1);
    resolve_drops();
    if (drops_known < previous) fail($sformatf("SMP_DROPS fell from %0d to %0d after the restart", previous, drops_known));
    bb_traffic = 1;
  endtask

  task automatic run_reset_crossing();
    int round;
    int access_cycles;
    int load_cycles;
    int sample_cycles;
    if (!$value$plusargs("access_cycles=%d", access_cycles)) access_cycles = 10;
    if (!$value$plusargs("load_cycles=%d", load_cycles)) load_cycles = 8;
    if (!$value$plusargs("sample_cycles=%d", sample_cycles)) sample_cycles = 6;
    start_up(1);
    make_echo();
    configure(ADDR_SMP_CFG, SMP_ADAPTING);
    configure(ADDR_BB_CFG, BB_ADAPTING);
    bb_continuous = 1;
    start_traffic($urandom_range(2));

    // rst_n in each cycle of a register access into each domain and of a configuration load
    round = 0;
    for (int offset = 0; offset < access_cycles; offset++) begin
      for (int side = 0; side < 2; side++) begin
        aon_cycles(10 + $urandom_range(20));
        reset_during_access(offset, side);
        resume_after_power_on(round++);
      end
    end
    for (int offset = 0; offset < load_cycles; offset++) begin
      aon_cycles(10 + $urandom_range(20));
      reset_during_load(offset);
      resume_after_power_on(round++);
    end

    // domain stops in each cycle of an access into the domain and of a sample's crossing
    for (int offset = 0; offset < access_cycles; offset++) begin
      stop_during_access(0, offset);
      stop_during_access(1, offset);
    end
    if (served_in_stop == 0 || refused_in_stop == 0)
      fail($sformatf("accesses met by a stop: %0d served and %0d refused, both outcomes expected", served_in_stop, refused_in_stop));
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 0; offset < sample_cycles; offset++) begin
        stop_during_sample(0, offset);
        stop_during_sample(1, offset);
      end
    end

    aon_cycles(20);
    drops_while_stopped();
    aon_cycles(60);
    pause_smp();
    pause_bb();
    drain_bb();
    wait_samples_delivered();
    check_smp_counters();
    check_bb_counters();
    $display("CHECKED reset_crossing: %0d power-on resets in each of %0d cycles of accesses into smp and bb and %0d of a configuration load, %0d smp and %0d bb domain resets in each of %0d cycles of an access (%0d served, %0d refused) and %0d of a sample crossing",
             power_on_resets - 1, access_cycles, load_cycles, smp_stops, bb_stops, access_cycles, served_in_stop,
             refused_in_stop, sample_cycles);
    $display("CHECKED reset_crossing: %0d samples bit-exact by index, %0d dropped and counted, %0d bins, %0d replica words, %0d accesses",
             samples_checked, drops_counted, bins_checked, replicas_checked, accesses_checked);
  endtask

  // SYMBOLS RUN
  task automatic check_weights(input int region, input int tones[$], input string what);
    foreach (tones[i]) window_check(region, tones[i], SERVED_DOMAIN, what);
  endtask

  task automatic run_symbols();
    int tones[$];
    int guard;
    int symbols;
    int cancelled_symbols;
    start_up(1);
    make_echo();
    configure(ADDR_SMP_CFG, SMP_ADAPTING);
    configure(ADDR_BB_CFG, BB_ADAPTING);
    bb_continuous = 0;
    out_ready_percent = 80;
    // receive symbol s reads transmit symbol s - 1
    // The long transmit symbol of 540 tones ends where a tone count that wrapped back by 128 at
    // tone 411 would show tone 410.
    tx_plan = '{411, 411, 411, 411, 411, 411, 411, 200, 1, 540, 411, 411};
    rx_plan = '{5, 300, 410, 412, 600, 1, 2, 5, 411, 411, 411, 411};
    start_traffic($urandom_range(2));
    guard = 0;
    while ((rx_output_symbols < 12 || output_queue.size() > 0) && guard < 20000) begin
      @(negedge clk_aon);
      guard++;
    end
    if (guard >= 20000) fail("symbol plan did not complete");

    // a bb stop in the middle of a receive symbol
    tx_plan = '{411, 411};
    rx_plan = '{411};
    guard = 0;
    while (rx_bin_index < 150 && guard < 20000) begin
      @(negedge clk_bb);
      guard++;
    end
    bb_stop_cycle($urandom_range(1), $urandom_range(10));
    bb_traffic = 0;
    tx_plan.delete();
    rx_plan.delete();

    // weights through the window with adaptation off, so the active macro is served
    drain_bb();
    check_bb_counters();
    configure(ADDR_BB_CFG, BB_FILTERING);
    tones = '{0, 1, 2, 4, 5, 6, 149, 150, 151, 298, 299, 300, 301, 408, 409, 410, 411, 511};
    repeat (6) tones.push_back($urandom_range(410));
    check_weights(0, tones, "weight after short and long symbols");

    // SYM_DELAY 0, then 3, where receive symbol 4 reads transmit symbol 1 of this epoch
    configure(ADDR_BB_CFG, BB_ADAPTING & ~32'hC0);
    cancelled_symbols = symbol_power.size();
    tx_plan = '{411};
    rx_plan = '{411};
    bb_traffic = 1;
    symbols = rx_output_symbols;
    guard = 0;
    while (rx_output_symbols < symbols + 1 && guard < 4000) begin
      @(negedge clk_aon);
      guard++;
    end
    drain_bb();
    if (symbol_power.size() != cancelled_symbols + 1) fail("the symbol with SYM_DELAY 0 was not cancelled");
    configure(ADDR_BB_CFG, BB_ADAPTING | 32'hC0);
    tx_plan = '{411};
    rx_plan = '{1, 1, 1, 411};
    bb_traffic = 1;
    symbols = rx_output_symbols;
    guard = 0;
    while (rx_output_symbols < symbols + 4 && guard < 4000) begin
      @(negedge clk_aon);
      guard++;
    end
    if (guard >= 4000) fail("symbols with SYM_DELAY 3 did not complete");
    drain_bb();
    if (symbol_power.size() != cancelled_symbols + 2) fail("the symbol with SYM_DELAY 3 was not cancelled");
    check_bb_counters();
    configure(ADDR_BB_CFG, BB_FILTERING | 32'hC0);
    check_weights(0, '{0, 1, 200, 409, 410}, "weight after SYM_DELAY 0 and 3");

    drain_smp();
    check_smp_counters();
    $display("CHECKED symbols: receive symbols of 5, 300, 410, 412, 600, 1, 2, 5 and 411 transfers, transmit symbols of 200, 1 and 540 tones, a bb stop mid-symbol, SYM_DELAY 1, 0 and 3, %0d weights read back, %0d bins, %0d tones, BB_SHORT %0d, BB_LONG %0d, BB_TX_BAD %0d",
             tones.size(), bins_checked, tones_sent, bb_model.short_symbols, bb_model.long_symbols, bb_model.bad_tx_symbols);
  endtask

  // REGIONS RUN
  task automatic wait_region_register(input int region);
    bit [31:0] value;
    int guard;
    guard = 0;
    do begin
      reg_read(ADDR_REGION, SERVED_AON, value);
      guard++;
    end while (value[2:0] != region && guard < 400);
    if (guard >= 400) fail($sformatf("REGION did not reach %0d", region));
  endtask

  // Sample traffic stays paused and no symbol starts until both domains hold the new region.
  task automatic settle_region(input int region);
    wait_region_register(region);
    aon_cycles(26);
    bb_model.set_region(region);
    hold_first_bin = 0;
    settle_swap(region);
    resume_smp();
  endtask

  task automatic hold_traffic();
    pause_smp();
    hold_first_bin = 1;
    while (bin_offered && bin_current.first) @(negedge clk_bb);
  endtask

  task automatic check_t_region(input int region, input string what);
    for (int j = 0; j < 4 + fir_taps / 2; j++) window_check(MACRO_T, 34 * region + j, SERVED_DOMAIN, what);
  endtask

  // The read is sent as the last bin of the symbol is offered, so it reaches bb while the old
  // region's last write-backs are in flight. It must wait for them and return the word it addressed.
  task automatic window_behind_writeback(input int region);
    bit [31:0] value;
    bit [31:0] expected;
    bit error;
    bit known;
    int word;
    word = 100 + $urandom_range(200);
    reg_write_word(ADDR_WIN_ADDR, (region << 10) | word, SERVED_AON);
    while (rx_bin_index != TONES - 1) @(negedge clk_bb);
    window_label = $sformatf(" (macro %0d word %0d behind the write-back)", region, word);
    reg_access(0, ADDR_WIN_DATA, 0, SERVED_OR_REFUSED_IN_DOMAIN, value, error);
    window_label = "";
    windows_checked++;
    if (error) begin
      note("window read behind the write-back was refused");
      return;
    end
    writeback_reads_served++;
    expected = model_word(region, word, known);
    if (!known) fail($sformatf("bench: macro %0d word %0d has no known value", region, word));
    else if (value !== expected)
      fail($sformatf("window read behind the write-back: macro %0d word %0d reads %h, model %h", region, word, value, expected));
  endtask

  // A region change as a symbol nears its end, with a read of the old region's W behind its last
  // write-backs
  task automatic change_behind_writeback(input int region);
    int old_region;
    old_region = smp_model.bank_region;
    bb_traffic = 1;
    while (rx_bin_index < 380) @(negedge clk_bb);
    bins_paused = 1;
    while (bin_offered) @(negedge clk_bb);
    pause_smp();
    reg_write_word(ADDR_MAINS, forced_region(region), SERVED_AON);
    aon_cycles(26);
    bb_model.set_region(region);
    settle_swap(region);
    resume_smp();
    bins_paused = 0;
    window_behind_writeback(old_region);
  endtask

  // A short symbol and the next one that read different W macros issue back to back, whatever
  // write-back is in flight. The region change has to reach bb between their first bins, so the short
  // symbol is held and then let go a set number of clk_bb edges after the MAINS request. A change that
  // lands elsewhere moves that offset by one bin for the next attempt.
  int short_release_offset = 9;

  task automatic short_symbol_across_regions(input int length, input int region, output bit landed);
    longint release_edge;
    int guard;
    landed = 0;
    bb_traffic = 1;
    while (rx_bin_index < 16 || rx_bin_index > TONES - 40) @(negedge clk_bb);
    rx_plan.push_back(length);
    hold_traffic();
    guard = 0;
    while (!(bin_queue.size() > 0 && bin_queue[0].first && bin_queue[0].length == length && !bin_offered
             && output_queue.size() == 0 && tx_accepted_symbols >= bin_queue[0].symbol - bb_model.sym_delay + 2)
           && guard < 4000) begin
      @(negedge clk_bb);
      guard++;
    end
    if (guard >= 4000) fail("bench: the short symbol did not come to the head of the bin stream");

    // region request, then the short symbol
    open_bb_change(1, region);
    fork
      reg_write_word(ADDR_MAINS, forced_region(region), SERVED_AON);
    join_none
    wait (reg_req === 1'b1);
    @(posedge clk_aon);
    repeat (2) @(negedge clk_bb);
    release_edge = request_bb_edge + short_release_offset;
    while (bb_edge < release_edge - 2) @(negedge clk_bb);
    window_bins.delete();
    recording_bins = 1;

    // The hold is cleared between edges, so that the bin is offered at the falling edge before
    // release_edge and never one cycle early.
    @(posedge clk_bb);
    hold_first_bin = 0;
    while (window_bins.size() < length + 4) @(negedge clk_bb);
    recording_bins = 0;
    wait (!agent_pending);
    while (aon_edge < acknowledge_edge + 24) @(negedge clk_aon);
    close_bb_change();
    settle_swap(region);
    resume_smp();
    bb_landing_known = 0;
    settle_alternatives(0);

    // bb_landing_high is the transfer edge of the first bin that took the new region
    if (!bb_landing_known) begin
      note($sformatf("region %0d change around a %0d-bin symbol left its landing open", region, length));
    end else if (bb_landing_low == window_bins[length - 1] && bb_landing_high == window_bins[length]) begin
      landed = 1;
      for (int i = 1; i < window_bins.size(); i++)
        if (window_bins[i] - window_bins[i - 1] != 2)
          fail($sformatf("bin %0d after a %0d-bin symbol of another region transferred %0d clk_bb edges after the one before",
                         i, length, window_bins[i] - window_bins[i - 1]));
    end else begin
      short_release_offset += (bb_landing_high <= window_bins[0]) ? -2 : 2;
      note($sformatf("region %0d change missed the %0d-bin symbol, release offset now %0d", region, length,
                     short_release_offset));
    end
  endtask

  task automatic short_symbols_across_regions();
    bit landed;
    for (int length = 1; length <= 2; length++) begin
      landed = 0;
      for (int attempt = 0; attempt < 4 && !landed; attempt++)
        short_symbol_across_regions(length, smp_model.bank_region == 4 ? 2 : 4, landed);
      if (!landed) fail($sformatf("bench: no region change reached bb between a %0d-bin symbol and the next", length));
    end
    $display("CHECKED regions: symbols of 1 and 2 bins followed at full rate by a symbol of another region, released %0d clk_bb edges after the region request",
             short_release_offset);
  endtask

  task automatic run_regions();
    longint release_edge;
    longint crossing_edge;
    int region_length;
    int symbols;
    bit [31:0] value;
    if (!$value$plusargs("region_len=%d", region_length)) region_length = 240;

    // region boundary before CLEAR, CLEAR in the first cycle after ready
    power_on_reset();
    release_edge = aon_edge - 2;
    read_identity();
    smp_model = new(fir_taps);
    reg_write_word(ADDR_MAINS, (32'h1 << 21) | (32'd3 << 18) | 41667, SERVED_AON);
    reg_write_word(ADDR_SMP_CFG, SMP_FILTERING, SERVED_AON);
    reg_write_word(ADDR_BB_CFG, BB_FILTERING, SERVED_AON);
    smp_model.set_config(SMP_FILTERING);
    bb_model.set_config(BB_FILTERING);
    bb_model.set_region(3);
    make_echo();
    bb_continuous = 1;
    smp_phase = $urandom_range(2);
    resume_smp();
    bb_traffic = 1;
    wait_domains_ready(release_edge);
    access_now = 1;
    clear_memories(0);
    wait_clear_done();
    settle_swap(3);
    check_t_region(0, "T after CLEAR");
    check_t_region(3, "T after CLEAR");
    configure(ADDR_SMP_CFG, SMP_ADAPTING);
    configure(ADDR_BB_CFG, BB_ADAPTING);

    // a weight write-back across a region change (tones 409 and 410)
    symbols = rx_output_symbols;
    while (rx_output_symbols < symbols + 3) @(negedge clk_aon);
    while (rx_bin_index < 380) @(negedge clk_bb);
    bins_paused = 1;
    while (bin_offered) @(negedge clk_bb);
    pause_smp();
    reg_write_word(ADDR_MAINS, (32'h1 << 21) | (32'd1 << 18) | 41667, SERVED_AON);
    aon_cycles(26);
    bb_model.set_region(1);
    settle_swap(1);
    resume_smp();
    symbols = rx_output_symbols;
    bins_paused = 0;
    window_behind_writeback(3);
    while (rx_output_symbols < symbols + 2) @(negedge clk_aon);
    check_weights(3, '{407, 408, 409, 410}, "region 3 weight after the region change");
    window_check(1, 409, REFUSED_IN_DOMAIN, "W of the current region with adaptation on");
    configure(ADDR_BB_CFG, BB_FILTERING);
    check_weights(1, '{0, 1, 408, 409, 410}, "region 1 weight after the region change");
    check_t_region(3, "T of region 3 after its swap out");
    configure(ADDR_BB_CFG, BB_ADAPTING);

    // forced regions, 7 reading as 5
    aon_cycles(200);
    hold_traffic();
    reg_write_word(ADDR_MAINS, (32'h1 << 21) | (32'd7 << 18) | 41667, SERVED_AON);
    settle_region(5);
    aon_cycles(300);

    // the REGION_LEN timer from a zero crossing
    hold_traffic();
    #($urandom_range(3999) / 100.0);
    mains_zc = ~mains_zc;
    @(negedge clk_aon);
    crossing_edge = aon_edge;
    reg_write_word(ADDR_MAINS, region_length, SERVED_AON);
    settle_region(0);
    for (int region = 1; region <= 2; region++) begin
      while (aon_edge < crossing_edge + region * region_length - 30) @(negedge clk_aon);
      hold_traffic();
      settle_region(region);
    end
    aon_cycles(40);
    hold_traffic();
    #($urandom_range(3999) / 100.0);
    mains_zc = ~mains_zc;
    settle_region(0);
    expect_register(ADDR_REGION, SERVED_AON, 0, 32'h7, "REGION after a zero crossing");
    aon_cycles(60);
    hold_traffic();
    reg_write_word(ADDR_MAINS, (32'h1 << 21) | (32'd4 << 18) | 41667, SERVED_AON);
    settle_region(4);
    check_t_region(0, "T of region 0 after the timer");
    check_t_region(2, "T of region 2 after the timer");
    aon_cycles(100);

    // a window read behind the last write-backs of region 0
    hold_traffic();
    reg_write_word(ADDR_MAINS, (32'h1 << 21) | (32'd0 << 18) | 41667, SERVED_AON);
    settle_region(0);
    symbols = rx_output_symbols;
    while (rx_output_symbols < symbols + 2) @(negedge clk_aon);
    while (rx_bin_index < 380) @(negedge clk_bb);
    bins_paused = 1;
    while (bin_offered) @(negedge clk_bb);
    pause_smp();
    reg_write_word(ADDR_MAINS, (32'h1 << 21) | (32'd2 << 18) | 41667, SERVED_AON);
    aon_cycles(26);
    bb_model.set_region(2);
    settle_swap(2);
    resume_smp();
    symbols = rx_output_symbols;
    bins_paused = 0;
    window_behind_writeback(0);
    while (rx_output_symbols < symbols + 2) @(negedge clk_aon);

    pause_smp();
    pause_bb();
    drain_bb();
    wait_samples_delivered();
    check_smp_counters();
    check_bb_counters();
    expect_register(ADDR_SMP_STATE, SERVED_DOMAIN, (expected_swaps << 16) | 32'h22, 32'hFFFF_003F, "SMP_STATE at the end");
    $display("CHECKED regions: CLEAR in the first cycle after ready with region 3 forced, %0d swaps, REGION_LEN %0d timer, write-back across a region change, %0d windows, %0d samples, %0d bins, %0d replica words",
             expected_swaps, region_length, windows_checked, samples_checked, bins_checked, replicas_checked);
    change_behind_writeback(5);
    if (writeback_reads_served < 3)
      fail($sformatf("bench: %0d of 3 window reads behind a write-back were served", writeback_reads_served));
    short_symbols_across_regions();
    run_changes_in_traffic();
  endtask

  // SAMPLE DOMAIN COPIES
  // A configuration is taken by each word at its switch point: edge e+1 for an ADC word sampled at
  // edge e, edge t for a transmit word sampled at t. A transmit word sampled one edge after an ADC word
  // shares its switch point, so it takes the change together with that word and has no copy of its own.
  function automatic void spawn_smp(longint at_edge, longint switch_edge, string word);
    smp_alternative parent;
    smp_alternative child;
    int count;
    if (!smp_change_region && switch_edge == smp_last_switch) return;
    count = smp_alternatives.size();
    for (int i = 0; i < count; i++) begin
      if (!smp_alternatives[i].waiting) continue;
      if (!smp_change_region) begin
        parent = smp_alternatives[i];
        child = new parent;
        child.model = parent.model.copy();
        child.waiting = 0;
        child.model.set_config(smp_change_value);
        child.label = {smp_alternatives[i].label, $sformatf(" SMP_CFG %h before %s", smp_change_value, word)};
        child.landing_low = smp_last_switch;
        child.landing_high = switch_edge;
        smp_alternatives.push_back(child);
      end else begin
        for (longint delivery = smp_change_edge + 1; delivery <= at_edge; delivery++) begin
          parent = smp_alternatives[i];
          child = new parent;
          child.model = parent.model.copy();
          child.waiting = 0;
          child.model.deliver_region(delivery, smp_change_value);
          child.label = {smp_alternatives[i].label, $sformatf(" region %0d at edge %0d", smp_change_value, delivery)};
          smp_alternatives.push_back(child);
        end
      end
    end
    if (smp_change_region) smp_change_edge = at_edge;
    if (smp_alternatives.size() > most_alternatives) most_alternatives = smp_alternatives.size();
  endfunction

  function automatic longint model_transmit(longint at_edge, longint word, longint index);
    longint replica;
    if (smp_alternatives.size() == 0) begin
      replica = smp_model.transmit(at_edge, word);
    end else begin
      if (smp_change_open) spawn_smp(at_edge, at_edge, $sformatf("transmit %0d", index));
      foreach (smp_alternatives[i]) smp_alternatives[i].replica[index] = smp_alternatives[i].model.transmit(at_edge, word);
      smp_model = smp_alternatives[0].model;
      replica = smp_alternatives[0].replica[index];
    end
    smp_last_switch = at_edge;
    return replica;
  endfunction

  function automatic longint model_convert(longint at_edge, longint word, longint index);
    longint sample;
    if (smp_alternatives.size() == 0) begin
      sample = smp_model.convert(at_edge, word);
    end else begin
      if (smp_change_open) spawn_smp(at_edge, at_edge + 1, $sformatf("sample %0d", index));
      foreach (smp_alternatives[i]) smp_alternatives[i].sample[index] = smp_alternatives[i].model.convert(at_edge, word);
      smp_model = smp_alternatives[0].model;
      sample = smp_alternatives[0].sample[index];
    end
    smp_last_switch = at_edge + 1;
    return sample;
  endfunction

  function automatic void judge_smp(bit replica, longint index, longint value);
    smp_alternative kept[$];
    longint predicted;
    int least;
    string listed;
    least = -1;
    listed = "";
    foreach (smp_alternatives[i]) begin
      predicted = replica ? smp_alternatives[i].replica[index] : smp_alternatives[i].sample[index];
      if (predicted != value) begin
        smp_alternatives[i].misses++;
        if (i < 4) listed = {listed, $sformatf(" %0d (%s)", predicted, smp_alternatives[i].label)};
      end
      if (least < 0 || smp_alternatives[i].misses < least) least = smp_alternatives[i].misses;
      if (replica) smp_alternatives[i].replica.delete(index);
      else smp_alternatives[i].sample.delete(index);
    end
    if (least > smp_least_misses)
      fail($sformatf("%s %0d: seen %0d, no model of the change window agrees; of %0d:%s", replica ? "replica word of transmit"
                     : "cancelled sample", index, value, smp_alternatives.size(), listed));
    smp_least_misses = least;
    foreach (smp_alternatives[i]) if (smp_alternatives[i].misses == least) kept.push_back(smp_alternatives[i]);
    smp_alternatives = kept;
  endfunction

  // Copies that agree in state and in every prediction still open are one.
  function automatic void merge_smp();
    smp_alternative kept[$];
    bit same;
    foreach (smp_alternatives[i]) begin
      same = 0;
      foreach (kept[j])
        if (!same && kept[j].waiting == smp_alternatives[i].waiting && kept[j].model.same_state(smp_alternatives[i].model)
            && kept[j].replica == smp_alternatives[i].replica && kept[j].sample == smp_alternatives[i].sample) begin
          same = 1;
          if (smp_alternatives[i].landing_low < kept[j].landing_low) kept[j].landing_low = smp_alternatives[i].landing_low;
          if (smp_alternatives[i].landing_high > kept[j].landing_high) kept[j].landing_high = smp_alternatives[i].landing_high;
        end
      if (!same) kept.push_back(smp_alternatives[i]);
    end
    smp_alternatives = kept;
  endfunction

  function automatic void collapse_smp();
    smp_alternative only;
    only = smp_alternatives[0];
    smp_model = only.model;
    smp_landing_low = only.landing_low;
    smp_landing_high = only.landing_high;
    smp_landing_known = 1;
    for (longint index = sample_next; index < expected_samples.size(); index++)
      if (only.sample.exists(index)) expected_samples[index] = only.sample[index];
    foreach (replica_queue[i])
      if (only.replica.exists(replica_queue[i].index)) replica_queue[i].word = only.replica[replica_queue[i].index];
    smp_alternatives.delete();
  endfunction

  function automatic void open_smp_change(bit region, bit [31:0] value);
    smp_alternative first;
    if (smp_alternatives.size() == 0) begin
      first = new;
      first.model = smp_model;
      first.label = "";
      smp_alternatives.push_back(first);
      smp_base_transmit = tx_words.size();
      smp_base_sample = expected_samples.size();
      smp_least_misses = 0;
    end
    foreach (smp_alternatives[i]) smp_alternatives[i].waiting = 1;
    smp_change_open = 1;
    smp_change_region = region;
    smp_change_value = value;
    smp_change_edge = smp_edge;
  endfunction

  // A configuration not yet taken is taken after the window's last word. A region is delivered at
  // an edge of the window, and copies that still wait for it are dropped.
  function automatic void close_smp_change();
    smp_alternative kept[$];
    if (smp_change_region) spawn_smp(smp_edge, smp_edge, "");
    foreach (smp_alternatives[i]) begin
      if (smp_alternatives[i].waiting && smp_change_region) continue;
      if (smp_alternatives[i].waiting) begin
        smp_alternatives[i].model.set_config(smp_change_value);
        smp_alternatives[i].label = {smp_alternatives[i].label, $sformatf(" SMP_CFG %h after the window", smp_change_value)};
        smp_alternatives[i].waiting = 0;
        smp_alternatives[i].landing_low = smp_last_switch;
        smp_alternatives[i].landing_high = LANDING_LATE;
      end
      kept.push_back(smp_alternatives[i]);
    end
    smp_alternatives = kept;
    smp_change_open = 0;
    if (smp_alternatives.size() == 0) fail("bench: no model of the sample domain is left for the change");
    else smp_model = smp_alternatives[0].model;
  endfunction

  // BASEBAND COPIES
  // A region only matters at the first bin of a symbol, and tones do not depend on the configuration.
  function automatic void spawn_bb(bit first, longint index, longint switch_edge);
    bb_alternative parent;
    bb_alternative child;
    int count;
    if (bb_change_region && !first) return;
    count = bb_alternatives.size();
    for (int i = 0; i < count; i++) begin
      if (!bb_alternatives[i].waiting) continue;
      parent = bb_alternatives[i];
      child = new parent;
      child.model = parent.model.copy();
      child.waiting = 0;
      if (bb_change_region) child.model.set_region(bb_change_value);
      else child.model.set_config(bb_change_value);
      child.landing_low = bb_last_switch;
      child.landing_high = switch_edge;
      child.label = {bb_alternatives[i].label, $sformatf(" %s %h before bin %0d", bb_change_region ? "region" : "BB_CFG",
                                                          bb_change_value, index)};
      bb_alternatives.push_back(child);
    end
    if (bb_alternatives.size() > most_alternatives) most_alternatives = bb_alternatives.size();
  endfunction

  function automatic void model_tone(bit [7:0] data, bit last);
    if (bb_alternatives.size() == 0) bb_model.tone(data, last);
    foreach (bb_alternatives[i]) bb_alternatives[i].model.tone(data, last);
  endfunction

  // A bin's switch point is counted at its transfer edge, since bins issue in the order of their transfers.
  function automatic bit [31:0] model_receive(longint re, longint im, bit last, bit first, longint at_edge);
    longint index;
    bit [31:0] value;
    if (bb_alternatives.size() == 0) begin
      value = bb_model.receive(re, im, last);
    end else begin
      index = bb_alternatives[0].model.bin_count;
      if (bb_change_open) spawn_bb(first, index, at_edge);
      foreach (bb_alternatives[i]) bb_alternatives[i].bin[index] = bb_alternatives[i].model.receive(re, im, last);
      bb_model = bb_alternatives[0].model;
      value = bb_alternatives[0].bin[index];
    end
    bb_last_switch = at_edge;
    return value;
  endfunction

  function automatic void judge_bb(longint index, bit [31:0] value);
    bb_alternative kept[$];
    int least;
    string listed;
    least = -1;
    listed = "";
    foreach (bb_alternatives[i]) begin
      if (bb_alternatives[i].bin[index] != value) begin
        bb_alternatives[i].misses++;
        if (i < 4) listed = {listed, $sformatf(" %h (%s)", bb_alternatives[i].bin[index], bb_alternatives[i].label)};
      end
      if (least < 0 || bb_alternatives[i].misses < least) least = bb_alternatives[i].misses;
      bb_alternatives[i].bin.delete(index);
    end
    if (least > bb_least_misses)
      fail($sformatf("output bin %0d: seen %h, no model of the change window agrees; of %0d:%s", index, value,
                     bb_alternatives.size(), listed));
    bb_least_misses = least;
    foreach (bb_alternatives[i]) if (bb_alternatives[i].misses == least) kept.push_back(bb_alternatives[i]);
    bb_alternatives = kept;
  endfunction

  function automatic void merge_bb();
    bb_alternative kept[$];
    bit same;
    foreach (bb_alternatives[i]) begin
      same = 0;
      foreach (kept[j])
        if (!same && kept[j].waiting == bb_alternatives[i].waiting && kept[j].model.same_state(bb_alternatives[i].model)
            && kept[j].bin == bb_alternatives[i].bin) begin
          same = 1;
          if (bb_alternatives[i].landing_low < kept[j].landing_low) kept[j].landing_low = bb_alternatives[i].landing_low;
          if (bb_alternatives[i].landing_high > kept[j].landing_high) kept[j].landing_high = bb_alternatives[i].landing_high;
        end
      if (!same) kept.push_back(bb_alternatives[i]);
    end
    bb_alternatives = kept;
  endfunction

  function automatic void collapse_bb();
    bb_model = bb_alternatives[0].model;
    bb_landing_low = bb_alternatives[0].landing_low;
    bb_landing_high = bb_alternatives[0].landing_high;
    bb_landing_known = 1;
    foreach (output_queue[i])
      if (bb_alternatives[0].bin.exists(output_queue[i].index)) output_queue[i].value = bb_alternatives[0].bin[output_queue[i].index];
    bb_alternatives.delete();
  endfunction

  function automatic void open_bb_change(bit region, bit [31:0] value);
    bb_alternative first;
    if (bb_alternatives.size() == 0) begin
      first = new;
      first.model = bb_model;
      first.label = "";
      bb_alternatives.push_back(first);
      bb_base_bin = bb_model.bin_count;
      bb_least_misses = 0;
    end
    foreach (bb_alternatives[i]) bb_alternatives[i].waiting = 1;
    bb_change_open = 1;
    bb_change_region = region;
    bb_change_value = value;
  endfunction

  function automatic void close_bb_change();
    foreach (bb_alternatives[i]) begin
      if (!bb_alternatives[i].waiting) continue;
      if (bb_change_region) bb_alternatives[i].model.set_region(bb_change_value);
      else bb_alternatives[i].model.set_config(bb_change_value);
      bb_alternatives[i].label = {bb_alternatives[i].label, $sformatf(" %s %h after the window",
                                  bb_change_region ? "region" : "BB_CFG", bb_change_value)};
      bb_alternatives[i].waiting = 0;
      bb_alternatives[i].landing_low = bb_last_switch;
      bb_alternatives[i].landing_high = LANDING_LATE;
    end
    bb_change_open = 0;
  endfunction

  // WRITES UNDER TRAFFIC
  int changes_in_traffic = 0;
  int changes_left_open = 0;

  task automatic change_in_traffic(input bit [7:0] address, input bit [31:0] value);
    int region;
    region = (value[20:18] > 5) ? 5 : value[20:18];
    if (address == ADDR_SMP_CFG || address == ADDR_MAINS)
      open_smp_change(address == ADDR_MAINS, address == ADDR_MAINS ? region : value);
    if (address == ADDR_BB_CFG || address == ADDR_MAINS)
      open_bb_change(address == ADDR_MAINS, address == ADDR_MAINS ? region : value);
    reg_write_word(address, value, SERVED_AON);
    while (aon_edge < acknowledge_edge + 24) @(negedge clk_aon);
    if (smp_change_open) close_smp_change();
    if (bb_change_open) close_bb_change();
    changes_in_traffic++;
    note($sformatf("write %h = %h in traffic, %0d and %0d models", address, value, smp_alternatives.size(), bb_alternatives.size()));
  endtask

  // Traffic runs on until every output of the window has been judged and one model is left. A weight
  // shows again only in the next symbol, so the baseband waits for a symbol more. Models that no
  // output has told apart by then are carried into the next change, and with last set are an error.
  task automatic settle_alternatives(input bit last);
    longint samples_due;
    longint transmits_due;
    longint bins_due;
    bit smp_done;
    bit bb_done;
    int guard;
    merge_smp();
    merge_bb();
    samples_due = expected_samples.size() + 40;
    transmits_due = tx_words.size();
    bins_due = bb_model.bin_count + TONES + 8;
    for (guard = 0; guard < 60; guard++) begin
      smp_done = smp_alternatives.size() <= 1
              || (sample_next >= samples_due && (replica_queue.size() == 0 || replica_queue[0].index >= transmits_due));
      bb_done = bb_alternatives.size() <= 1
             || (bb_model.bin_count >= bins_due && (output_queue.size() == 0 || output_queue[0].index >= bins_due));
      if (smp_done && bb_done) break;
      aon_cycles(20);
    end
    merge_smp();
    merge_bb();
    if (smp_alternatives.size() > 1 || bb_alternatives.size() > 1) begin
      if (last || smp_alternatives.size() > 64 || bb_alternatives.size() > 64)
        fail($sformatf("bench: %0d sample and %0d baseband models of the changes still differ", smp_alternatives.size(),
                       bb_alternatives.size()));
      else changes_left_open++;
    end

    // After a miss that no model explains, or with too many left, the first goes on alone.
    if (smp_alternatives.size() > 1 && (last || smp_least_misses > 0 || smp_alternatives.size() > 64))
      smp_alternatives = smp_alternatives[0:0];
    if (bb_alternatives.size() > 1 && (last || bb_least_misses > 0 || bb_alternatives.size() > 64))
      bb_alternatives = bb_alternatives[0:0];
    if (smp_alternatives.size() == 1 && !smp_change_open) begin
      if (smp_alternatives[0].model.swap_unknown) fail("bench: a swap under traffic loads T words of unknown value");
      note($sformatf("sample domain %s:%s", smp_least_misses > 0 ? "goes on with" : "explained by", smp_alternatives[0].label));
      collapse_smp();
    end
    if (bb_alternatives.size() == 1 && !bb_change_open) begin
      note($sformatf("baseband %s:%s", bb_least_misses > 0 ? "goes on with" : "explained by", bb_alternatives[0].label));
      collapse_bb();
    end
  endtask

  // SWEPT MULTI-FIELD WRITES
  // Writes of several fields made at each phase of the word or bin stream against the write's arrival
  // in the domain, and the switch points that the surviving copies leave must fit one delay for every
  // write. With its mailbox idle, a configuration write leaves aon at the clk_aon edge CONFIG_LAUNCH
  // cycles after the one that samples reg_req, and the domain takes it from its first edge after that
  // launch edge. SMP_CFG's phases and delay are counted from that clk_smp edge. clk_bb runs at exactly
  // twice clk_aon at every clk_smp period, so BB_CFG is counted from the first clk_bb edge after the
  // request, which keeps one distance to the launch edge.
  localparam real EDGE_GUARD_NS = 0.3;
  localparam real TIME_STEP_NS = 0.001;  // tolerance of a measured margin against the predicted one
  localparam int  FIR_GROUP = 0;
  localparam int  REP_GROUP = 1;
  localparam int  TONE_GROUP = 2;
  localparam int  CONFIG_LAUNCH = 2;  // clk_aon cycles from the request to the launch of a configuration
  localparam int  AIM_CYCLES = 12;    // clk_aon edges searched for a write's phase before a shift
  localparam int  AIM_ATTEMPTS = 4;

  // smp group, change or restore: bit 3 * smp_phase + ADC word phase
  bit [8:0] adc_phases_seen[2][2];
  bit [2:0] tx_phases_seen[2][2];
  bit [1:0] bin_phases_seen[2];
  int       swept_writes[3];
  int       bins_apart = 0;         // BB_CFG writes whose window had a gap in the bins
  // SMP_CFG takes effect a delay after the first clk_smp edge past its launch edge, and BB_CFG a delay
  // after the first clk_bb edge past the request, with low < delay <= high
  longint   smp_delay_low = -LANDING_LATE;
  longint   smp_delay_high = LANDING_LATE;
  longint   bb_delay_low = -LANDING_LATE;
  longint   bb_delay_high = LANDING_LATE;
  longint   smp_launch_lead = -1;   // clk_smp edges from the request to the launch edge, -2 once they differ

  // No clk_smp edge within EDGE_GUARD_NS of a clk_aon edge at the given time
  function automatic bit clear_at(realtime at);
    real since;
    check_steady(0, "clk_smp edges near a clk_aon edge");
    if (smp_interval <= 0) return 1;
    since = at - smp_rise;
    while (since >= smp_interval) since -= smp_interval;
    return since > EDGE_GUARD_NS && since < smp_interval - EDGE_GUARD_NS;
  endfunction

  // Phase of the ADC words against the first clk_smp edge after a clk_aon edge at the given time, while
  // full-rate pairs go on from the last ADC word
  function automatic int adc_phase_at(realtime at);
    return int'(((last_adc_edge - (edges_by(0, at) + 1)) % 3 + 3) % 3);
  endfunction

  // clk_smp drifts against clk_aon by a few picoseconds a cycle at 13.333 ns, so a clk_aon edge that
  // nearly meets a clk_smp edge can pass the request on one clk_smp edge early or late. The write waits
  // until the clk_aon edge that will sample it is clear of clk_smp edges.
  task automatic clear_of_smp_edge();
    @(negedge clk_aon);
    for (int guard = 0; guard < 2000 && !clear_at(sampling_time(1)); guard++) @(negedge clk_aon);
  endtask

  // Idle cycles after the next pair move both AFE streams as many clk_smp edges later.
  task automatic shift_smp_stream(input int edges);
    int guard;
    smp_shift = edges;
    for (guard = 0; smp_shift != 0 && guard < 20; guard++) @(negedge clk_smp);
    if (guard >= 20) fail("bench: the AFE streams did not take their shift");
    repeat (6) @(negedge clk_smp);
  endtask

  // The write is requested at a clk_aon edge that is clear of clk_smp edges, and whose launch edge is
  // clear too and puts the ADC words at a phase that its group and direction have not met yet in this
  // strobe phase. Where none of the next AIM_CYCLES clk_aon edges does, the clocks hold the phase, and a
  // shift of the streams moves it. An aim that no attempt meets is an error.
  task automatic aim_smp_write(input int group, input int direction, output bit [2:0] wanted);
    int ahead;
    int shift;
    realtime at;
    realtime launch;
    wanted = ~adc_phases_seen[group][direction][3 * smp_phase +: 3];
    clear_of_smp_edge();
    for (int attempt = 0; attempt < AIM_ATTEMPTS; attempt++) begin
      for (ahead = 0; ahead < AIM_CYCLES; ahead++) begin
        at = sampling_time(ahead + 1);
        launch = at + CONFIG_LAUNCH * aon_period;
        if (clear_at(at) && clear_at(launch) && (wanted == 0 || wanted[adc_phase_at(launch)])) break;
      end
      if (ahead < AIM_CYCLES) begin
        aon_cycles(ahead);
        return;
      end
      shift = 1;
      while (wanted != 0 && !wanted[(adc_phase_at(sampling_time(1) + CONFIG_LAUNCH * aon_period) + shift) % 3]) shift++;
      shift_smp_stream(shift);
      clear_of_smp_edge();
    end
    fail($sformatf("bench: no clk_aon edge in %0d attempts launches a swept SMP_CFG write of group %0d at ADC phases %b clear of clk_smp edges",
                   AIM_ATTEMPTS, group, wanted));
  endtask

  task automatic swept_smp_write(input int group, input int direction, input bit [31:0] value);
    bit [2:0] wanted;
    longint launch_edge;
    longint first;
    longint lead;
    int adc_phase;
    int tx_phase;
    aim_smp_write(group, direction, wanted);
    smp_landing_known = 0;
    change_in_traffic(ADDR_SMP_CFG, value);

    // judged from the launch edge
    launch_edge = request_aon_edge + CONFIG_LAUNCH;
    first = edges_at(0, launch_edge) + 1;
    adc_phase = int'(((last_adc_edge - first) % 3 + 3) % 3);
    tx_phase = int'(((last_tx_edge - first) % 3 + 3) % 3);
    if (margin_at(0, request_aon_edge) < EDGE_GUARD_NS - TIME_STEP_NS || margin_at(0, launch_edge) < EDGE_GUARD_NS - TIME_STEP_NS) begin
      fail($sformatf("bench: swept SMP_CFG write of group %0d requested or launched within %.1f ns of a clk_smp edge (%.3f and %.3f ns)",
                     group, EDGE_GUARD_NS, margin_at(0, request_aon_edge), margin_at(0, launch_edge)));
    end else begin
      if (wanted != 0 && !wanted[adc_phase])
        fail($sformatf("bench: swept SMP_CFG write of group %0d aimed at ADC phases %b from its launch edge, reached phase %0d",
                       group, wanted, adc_phase));
      adc_phases_seen[group][direction][3 * smp_phase + adc_phase] = 1;
      tx_phases_seen[group][direction][tx_phase] = 1;
    end
    lead = first - (request_smp_edge + 1);
    if (smp_launch_lead == -1) smp_launch_lead = lead;
    else if (smp_launch_lead != lead) smp_launch_lead = -2;

    swept_writes[group]++;
    settle_alternatives(0);
    if (smp_landing_known) begin
      if (smp_landing_low - first > smp_delay_low) smp_delay_low = smp_landing_low - first;
      if (smp_landing_high - first < smp_delay_high) smp_delay_high = smp_landing_high - first;
    end
  endtask

  function automatic bit smp_phases_complete(int phase);
    for (int group = 0; group < 2; group++)
      for (int direction = 0; direction < 2; direction++)
        if (adc_phases_seen[group][direction][3 * phase +: 3] != 3'b111) return 0;
    return 1;
  endfunction

  // Each ADC strobe phase, then one shift of the streams per step until the writes have met the ADC
  // words at all three phases. Each write is also aimed at a phase not yet met, which the shift alone
  // gives only where clk_smp runs at three times clk_aon.
  task automatic sweep_smp_writes();
    bit [31:0] writes[2][2];
    writes = '{'{SMP_ADAPTING & ~32'hC00, SMP_ADAPTING}, '{(SMP_ADAPTING & ~32'h3F) | (32'd9 << 2), SMP_ADAPTING}};
    for (int phase = 0; phase < 3; phase++) begin
      pause_smp();
      repeat (3) @(negedge clk_smp);
      smp_phase = phase;
      smp_traffic = 1;
      for (int step = 0; step < 6 && (step < 3 || !smp_phases_complete(phase)); step++) begin
        shift_smp_stream(1);
        for (int group = 0; group < 2; group++)
          for (int direction = 0; direction < 2; direction++) swept_smp_write(group, direction, writes[group][direction]);
      end
    end
  endtask

  // The window is kept inside one receive symbol, where bins arrive every second clk_bb edge.
  task automatic swept_bb_write(input int direction, input bit [31:0] value);
    longint first;
    longint transfers[$];
    bit apart;
    while (rx_bin_index < 16 || rx_bin_index > TONES - 120) @(negedge clk_bb);
    window_bins.delete();
    recording_bins = 1;
    bb_landing_known = 0;
    change_in_traffic(ADDR_BB_CFG, value);
    recording_bins = 0;
    first = request_bb_edge + 1;
    foreach (window_bins[i]) if (window_bins[i] >= first) transfers.push_back(window_bins[i]);
    apart = transfers.size() < 20;
    for (int i = 1; i < transfers.size(); i++) if (transfers[i] - transfers[i-1] != 2) apart = 1;
    if (apart) bins_apart++;
    else bin_phases_seen[direction][(transfers[0] - first) % 2] = 1;
    swept_writes[TONE_GROUP]++;
    settle_alternatives(0);
    if (bb_landing_known) begin
      if (bb_landing_low - first > bb_delay_low) bb_delay_low = bb_landing_low - first;
      if (bb_landing_high - first < bb_delay_high) bb_delay_high = bb_landing_high - first;
    end
  endtask

  // Bins issue only in slot A, which keeps one phase against clk_aon. A slip of one clk_bb period
  // moves the bins to the other phase of the request.
  task automatic sweep_bb_writes();
    bit [31:0] writes[2];
    writes = '{(BB_ADAPTING & ~32'h2) ^ (32'h3 << 2), BB_ADAPTING};
    for (int round = 0; round < 4 && (round < 2 || bin_phases_seen[0] != 2'b11 || bin_phases_seen[1] != 2'b11); round++) begin
      if (round > 0) begin
        bb_slip = 1;
        repeat (4) @(negedge clk_bb);
      end
      for (int direction = 0; direction < 2; direction++) swept_bb_write(direction, writes[direction]);
    end
  endtask

  // Offsets from first to last that the writes reached for any delay: a write whose stream phase
  // against its request is p lands on offset k of a word where k = delay - p modulo the period.
  function automatic int offsets_reached(bit [2:0] phases, int period, int first, int last);
    int least;
    int count;
    least = last - first + 1;
    for (int delay = 0; delay < period; delay++) begin
      count = 0;
      for (int k = first; k <= last; k++) if (phases[((delay - k) % period + period) % period]) count++;
      if (count < least) least = count;
    end
    return least;
  endfunction

  // Where every swept write had one clk_smp distance from its request to its launch edge, as at a
  // whole ratio of clk_smp to clk_aon, the delay is also given from the request.
  task automatic report_swept_writes();
    bit [2:0] adc[2];
    bit [8:0] pairs;
    bit [2:0] tx;
    bit [1:0] bin_phases;
    int fir_offsets;
    int rep_offsets;
    int tx_offsets;
    int pair_count;
    int bin_offsets;
    string smp_delay;
    for (int group = 0; group < 2; group++) begin
      adc[group] = '1;
      for (int direction = 0; direction < 2; direction++)
        adc[group] &= adc_phases_seen[group][direction][2:0] | adc_phases_seen[group][direction][5:3]
                      | adc_phases_seen[group][direction][8:6];
    end
    pairs = adc_phases_seen[REP_GROUP][0] & adc_phases_seen[REP_GROUP][1];
    tx = tx_phases_seen[REP_GROUP][0] & tx_phases_seen[REP_GROUP][1];
    bin_phases = bin_phases_seen[0] & bin_phases_seen[1];
    fir_offsets = offsets_reached(adc[FIR_GROUP], 3, -1, 10);
    rep_offsets = offsets_reached(adc[REP_GROUP], 3, -1, 10);
    tx_offsets = offsets_reached(tx, 3, -1, 10);
    pair_count = $countones(pairs);
    bin_offsets = offsets_reached({1'b0, bin_phases}, 2, -1, 6);
    if (fir_offsets < 12 || rep_offsets < 12 || tx_offsets < 12 || pair_count < 9 || bin_offsets < 8)
      fail($sformatf("bench: the swept writes did not reach every offset (%0d, %0d and %0d of 12, %0d of 9 phase pairs, %0d of 8 bin offsets)",
                     fir_offsets, rep_offsets, tx_offsets, pair_count, bin_offsets));
    if (smp_delay_low >= smp_delay_high || bb_delay_low >= bb_delay_high)
      fail($sformatf("bench: no one delay explains every swept write (SMP_CFG %0d..%0d clk_smp edges after the first edge past its launch edge, BB_CFG %0d..%0d clk_bb edges after the first edge past the request)",
                     smp_delay_low + 1, smp_delay_high, bb_delay_low + 1, bb_delay_high));
    if (smp_launch_lead >= 0)
      smp_delay = $sformatf("%0d..%0d clk_smp edges", smp_launch_lead + smp_delay_low + 1, smp_launch_lead + smp_delay_high);
    else
      smp_delay = $sformatf("%0d..%0d clk_smp edges after the first edge past its launch, %0d clk_aon cycles after the request,",
                            smp_delay_low + 1, smp_delay_high, CONFIG_LAUNCH);
    $display("CHECKED regions: swept writes of FIR_EN with FIR_ADAPT %0d (ADC word offsets e-1..e+10: %0d of 12), REP_EN with REP_ADAPT and REP_MU %0d (e-1..e+10: %0d of 12, transmit word offsets t-1..t+10: %0d of 12, %0d of 9 phase pairs), TONE_ADAPT with TONE_MU %0d (bin offsets issue-1..issue+6: %0d of 8)",
             swept_writes[FIR_GROUP], fir_offsets, swept_writes[REP_GROUP], rep_offsets, tx_offsets, pair_count,
             swept_writes[TONE_GROUP], bin_offsets);
    $display("CHECKED regions: one switch point per word and bin, SMP_CFG in effect %s and BB_CFG %0d..%0d clk_bb edges after the first edge past the request (%0d BB_CFG windows with a gap in the bin stream)",
             smp_delay, bb_delay_low + 1, bb_delay_high, bins_apart);
  endtask

  // Region, SMP_CFG and BB_CFG writes while both domains run at full rate. The first writes change
  // one field, the later ones several at once.
  task automatic run_changes_in_traffic();
    int region;
    bit [31:0] smp_writes[$];
    bit [31:0] bb_writes[$];
    bit [31:0] value;
    int tones[$];
    int swapped[$];

    resume_smp();
    bb_traffic = 1;
    aon_cycles(200);

    // regions, every other one written as a receive symbol nears its end, then T of the regions
    // swapped out, read during traffic
    region = smp_model.bank_region;
    smp_stretch = 19;
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0) while (rx_bin_index < TONES - 16 + $urandom_range(8)) @(negedge clk_bb);
      swapped.push_back(region);
      region = (region + 1 + $urandom_range(3)) % REGIONS;
      change_in_traffic(ADDR_MAINS, forced_region(region));
      settle_alternatives(0);
      expected_swaps++;
      wait_swap(region);
      aon_cycles(40);
    end
    smp_stretch = 0;
    foreach (swapped[i]) if (swapped[i] != region) check_t_region(swapped[i], "T written by a swap in traffic");

    // one field at a time: FIR_MU, REP_MU, REP_DELAY, REP_EN, FIR_EN and FIR_ADAPT, then TONE_MU,
    // TONE_ADAPT and TONE_EN, each changed and restored
    value = SMP_ADAPTING;
    smp_writes = '{value ^ (32'h3 << 12), value, value ^ (32'h3 << 2), value, value ^ (32'h1 << 6), value,
                   value & ~32'h1, value, value & ~32'h400, value, value & ~32'h800, value};
    foreach (smp_writes[i]) begin
      change_in_traffic(ADDR_SMP_CFG, smp_writes[i]);
      settle_alternatives(0);
    end

    // REP_DELAY 15, which takes the oldest signs of the history
    change_in_traffic(ADDR_SMP_CFG, value | (32'hF << 6));
    settle_alternatives(0);
    change_in_traffic(ADDR_SMP_CFG, value);
    settle_alternatives(0);
    value = BB_ADAPTING;
    bb_writes = '{value ^ (32'h3 << 2), value, value & ~32'h2, value, value & ~32'h1, value};
    foreach (bb_writes[i]) begin
      change_in_traffic(ADDR_BB_CFG, bb_writes[i]);
      settle_alternatives(0);
    end

    // several fields at once: TONE_ADAPT off with a new TONE_MU, then both adapt bits, FIR_EN with
    // FIR_ADAPT, and both step sizes, then the same kinds swept over the stream phases. Release 1.0
    // takes these fields at different stages, which one switch point cannot explain.
    if (multi_field_writes) begin
      bb_writes = '{(value & ~32'h2) ^ (32'h3 << 2), value};
      foreach (bb_writes[i]) begin
        change_in_traffic(ADDR_BB_CFG, bb_writes[i]);
        settle_alternatives(0);
      end
      value = SMP_ADAPTING;
      smp_writes = '{value & ~32'h802, value, value & ~32'hC00, value, value ^ 32'h3_00C, value};
      foreach (smp_writes[i]) begin
        change_in_traffic(ADDR_SMP_CFG, smp_writes[i]);
        settle_alternatives(0);
      end
      sweep_smp_writes();
      sweep_bb_writes();
    end
    settle_alternatives(1);

    pause_smp();
    pause_bb();
    drain_bb();
    wait_samples_delivered();
    check_smp_counters();
    check_bb_counters();
    expect_register(ADDR_SMP_STATE, SERVED_DOMAIN, (expected_swaps << 16) | 32'h20 | region, 32'hFFFF_003F,
                    "SMP_STATE after the changes in traffic");
    repeat (6) tones.push_back($urandom_range(TONES - 1));
    for (int r = 0; r < REGIONS; r++) if (r != region) check_weights(r, tones, "weight after changes in traffic");
    $display("CHECKED regions: %0d region, SMP_CFG and BB_CFG writes in full traffic, every output compared against up to %0d models of the change window (%0d carried on to the next write)",
             changes_in_traffic, most_alternatives, changes_left_open);
    if (multi_field_writes) report_swept_writes();
  endtask

  // WINDOWS RUN
  task automatic run_windows();
    bit [31:0] value;
    bit error;
    bit [31:0] words[3];
    int refusals;
    int served;
    int symbols;

    start_up(0);
    expect_register(ADDR_ID, SERVED_AON, {16'hEC01, metal_rev, 8'(fir_taps)}, '1, "ID");
    expect_register(ADDR_SMP_CFG, SERVED_AON, 32'h0000_9030, 32'h0000_FFFF, "SMP_CFG reset value");
    expect_register(ADDR_BB_CFG, SERVED_AON, 32'h0000_0058, 32'h0000_00FF, "BB_CFG reset value");
    expect_register(ADDR_MAINS, SERVED_AON, 32'd41667, 32'h003F_FFFF, "MAINS reset value");
    expect_register(ADDR_REGION, SERVED_AON, 0, 32'h7, "REGION reset value");
    expect_register(ADDR_WIN_ADDR, SERVED_AON, 0, 32'h3FFF, "WIN_ADDR reset value");
    expect_register(ADDR_STATUS, SERVED_AON, 32'h3, 32'h3F, "STATUS when both domains are ready");
    expect_register(ADDR_SMP_SAMPLES, SERVED_DOMAIN, 0, '1, "SMP_SAMPLES reset value");
    expect_register(ADDR_SMP_DROPS, SERVED_DOMAIN, 0, '1, "SMP_DROPS reset value");
    expect_register(ADDR_SMP_STATE, SERVED_DOMAIN, 0, 32'hFFFF_003F, "SMP_STATE reset value");
    expect_register(ADDR_BB_SHORT, SERVED_DOMAIN, 0, '1, "BB_SHORT reset value");
    expect_register(ADDR_BB_LONG, SERVED_DOMAIN, 0, '1, "BB_LONG reset value");
    expect_register(ADDR_BB_TX_BAD, SERVED_DOMAIN, 0, '1, "BB_TX_BAD reset value");
    expect_register(ADDR_BB_STATE, SERVED_DOMAIN, 0, 32'h0000_FF1F, "BB_STATE reset value");
    expect_register(ADDR_BB_BINS, SERVED_DOMAIN, 0, '1, "BB_BINS reset value");

    // refused addresses and writes
    for (int address = 9; address < 256; address += 1 + (address > 32 ? $urandom_range(40) : 0)) begin
      if (address >= 8'h10 && address <= 8'h12) continue;
      if (address >= 8'h18 && address <= 8'h1C) continue;
      reg_access(0, address, 0, REFUSED, value, error);
      reg_access(1, address, $urandom, REFUSED, value, error);
    end
    reg_access(1, ADDR_ID, 32'h1234_5678, REFUSED, value, error);
    reg_access(1, ADDR_REGION, 32'h5, REFUSED, value, error);
    reg_access(1, ADDR_STATUS, '1, REFUSED, value, error);
    reg_access(1, ADDR_SMP_SAMPLES, 32'h55, REFUSED, value, error);
    reg_access(1, ADDR_SMP_DROPS, 32'h55, REFUSED, value, error);
    reg_access(1, ADDR_SMP_STATE, 32'h55, REFUSED, value, error);
    reg_access(1, ADDR_BB_SHORT, 32'h55, REFUSED, value, error);
    reg_access(1, ADDR_BB_LONG, 32'h55, REFUSED, value, error);
    reg_access(1, ADDR_BB_TX_BAD, 32'h55, REFUSED, value, error);
    reg_access(1, ADDR_BB_STATE, 32'h55, REFUSED, value, error);
    reg_access(1, ADDR_BB_BINS, 32'h55, REFUSED, value, error);
    reg_access(0, ADDR_CMD, 0, REFUSED, value, error);
    expect_register(ADDR_ID, SERVED_AON, {16'hEC01, metal_rev, 8'(fir_taps)}, '1, "ID after a refused write");
    expect_register(ADDR_SMP_SAMPLES, SERVED_DOMAIN, 0, '1, "SMP_SAMPLES after a refused write");
    reg_write_word(ADDR_WIN_ADDR, '1, SERVED_AON);
    expect_register(ADDR_WIN_ADDR, SERVED_AON, 32'h3FFF, 32'h3FFF, "WIN_ADDR fields");

    // W: three words up to the end of the macro, then a refused word beyond it
    foreach (words[i]) words[i] = $urandom;
    reg_write_word(ADDR_WIN_ADDR, (2 << 10) | 509, SERVED_AON);
    foreach (words[i]) reg_write_word(ADDR_WIN_DATA, words[i], SERVED_DOMAIN);
    foreach (words[i]) bb_model.w_write(2, 509 + i, words[i]);
    expect_register(ADDR_WIN_ADDR, SERVED_AON, (2 << 10) | 512, 32'h3FFF, "WIN_ADDR after three W writes");
    reg_access(0, ADDR_WIN_DATA, 0, REFUSED, value, error);
    expect_register(ADDR_WIN_ADDR, SERVED_AON, (2 << 10) | 512, 32'h3FFF, "WIN_ADDR after a refused word");
    reg_write_word(ADDR_WIN_ADDR, (2 << 10) | 509, SERVED_AON);
    foreach (words[i]) expect_register(ADDR_WIN_DATA, SERVED_DOMAIN, words[i], '1, "W read with auto-increment");

    // X: the word address wraps at 1024
    reg_write_word(ADDR_WIN_ADDR, (7 << 10) | 1022, SERVED_AON);
    reg_write_word(ADDR_WIN_DATA, 32'hFFFF_FF5A, SERVED_DOMAIN);
    reg_write_word(ADDR_WIN_DATA, 32'h0000_00A5, SERVED_DOMAIN);
    bb_model.x_write(1, 1022, 8'h5A);
    bb_model.x_write(1, 1023, 8'hA5);
    expect_register(ADDR_WIN_ADDR, SERVED_AON, (7 << 10) | 0, 32'h3FFF, "WIN_ADDR wraps after X word 1023");
    reg_write_word(ADDR_WIN_ADDR, (7 << 10) | 1022, SERVED_AON);
    expect_register(ADDR_WIN_DATA, SERVED_DOMAIN, 32'h5A, 32'hFF, "X read");
    expect_register(ADDR_WIN_DATA, SERVED_DOMAIN, 32'hA5, 32'hFF, "X read with auto-increment");

    // T: word 255, then 256 is refused
    value = $urandom;
    reg_write_word(ADDR_WIN_ADDR, (MACRO_T << 10) | 255, SERVED_AON);
    reg_write_word(ADDR_WIN_DATA, value, SERVED_DOMAIN);
    reg_access(1, ADDR_WIN_DATA, 0, REFUSED, words[0], error);
    reg_write_word(ADDR_WIN_ADDR, (MACRO_T << 10) | 255, SERVED_AON);
    expect_register(ADDR_WIN_DATA, SERVED_DOMAIN, value, '1, "T word 255");
    for (int macro = 9; macro < 16; macro++) begin
      reg_write_word(ADDR_WIN_ADDR, (macro << 10) | $urandom_range(255), SERVED_AON);
      reg_access(0, ADDR_WIN_DATA, 0, REFUSED, value, error);
    end

    // T and W refused while CLEAR runs
    reg_write_word(ADDR_CMD, 32'h1, SERVED_AON);
    refusals = 0;
    served = 0;
    for (int i = 0; i < 8; i++) begin
      window_access(0, MACRO_T, 255, 0, SERVED_OR_REFUSED_IN_DOMAIN, value, error);
      if (error) refusals++;
      else if (refusals > 0 && value != 0) fail($sformatf("T word 255 reads %h after CLEAR", value));
      window_access(0, 4, 509, 0, SERVED_OR_REFUSED_IN_DOMAIN, value, error);
      if (error) refusals++;
    end
    if (refusals == 0) fail("no window access refused while CLEAR ran");
    smp_model.clear();
    bb_model.clear();
    wait_clear_done();
    window_check(MACRO_T, 255, SERVED_DOMAIN, "T after CLEAR");
    window_check(2, 510, SERVED_DOMAIN, "W after CLEAR");

    // stopped domains refuse, including from the edge that samples the request
    pause_smp();
    fork
      request_stop(0);
      begin
        access_now = 1;
        @(negedge clk_aon);
        reg_access(0, ADDR_SMP_SAMPLES, 0, REFUSED, value, error);
      end
    join
    window_check(MACRO_T, 3, REFUSED, "T while smp is stopped");
    expect_register(ADDR_STATUS, SERVED_AON, 32'h6, 32'h3F, "STATUS while smp is stopped");
    restart(0);
    fork
      request_stop(1);
      begin
        access_now = 1;
        @(negedge clk_aon);
        reg_access(0, ADDR_BB_BINS, 0, REFUSED, value, error);
      end
    join
    window_check(1, 3, REFUSED, "W while bb is stopped");
    window_check(MACRO_X0, 3, REFUSED, "X while bb is stopped");
    expect_register(ADDR_STATUS, SERVED_AON, 32'h9, 32'h3F, "STATUS while bb is stopped");
    restart(1);
    resolve_drops();

    // with the tone canceller enabled X is refused, and the active W is served in slot B while adaptation is off
    make_echo();
    configure(ADDR_SMP_CFG, SMP_ADAPTING);
    configure(ADDR_BB_CFG, BB_FILTERING);
    bb_continuous = 1;
    start_traffic($urandom_range(2));
    aon_cycles(100);

    // full output rate is measured with every ready high, back-pressure follows

    measuring_bins = 1;
    for (int i = 0; i < 8; i++) begin
      window_check(MACRO_X0 + (i % 2), $urandom_range(1023), REFUSED, "X with TONE_EN set");
      window_check(0, $urandom_range(511), SERVED_DOMAIN, "active W with TONE_ADAPT clear");
      window_check(1 + $urandom_range(4), $urandom_range(511), SERVED_DOMAIN, "inactive W");
    end
    measuring_bins = 0;
    $display("RESULT windows: %0.3f clk_bb cycles per output bin during slot B window reads",
             real'(last_out_edge - first_out_edge) / real'(bins_measured - 1));
    if (real'(last_out_edge - first_out_edge) / real'(bins_measured - 1) > 2.0)
      fail("slot B window reads lowered the bin rate");
    configure(ADDR_BB_CFG, BB_ADAPTING);
    out_ready_percent = 70;
    smp_ready_percent = sample_back_pressure(70);
    for (int i = 0; i < 6; i++) begin
      window_check(0, $urandom_range(511), REFUSED_IN_DOMAIN, "active W with adaptation on");
      window_check(2 + $urandom_range(3), $urandom_range(511), SERVED_DOMAIN, "inactive W with adaptation on");
      window_write(5, 100 + i, $urandom, SERVED_DOMAIN);
      window_check(5, 100 + i, SERVED_DOMAIN, "inactive W written during traffic");
    end

    // T refused during a swap
    hold_traffic();
    reg_write_word(ADDR_MAINS, (32'h1 << 21) | (32'd2 << 18) | 41667, SERVED_AON);
    refusals = 0;
    for (int i = 0; i < 10; i++) begin
      window_access(0, MACRO_T, 34 * 4 + i, 0, SERVED_OR_REFUSED_IN_DOMAIN, value, error);
      if (error) refusals++;
    end
    if (refusals == 0) fail("no T access refused during a swap");
    aon_cycles(10);
    bb_model.set_region(2);
    hold_first_bin = 0;
    settle_swap(2);
    resume_smp();
    // region 0 stays busy until the symbol that latched it has ended
    symbols = rx_output_symbols;
    while (rx_output_symbols < symbols + 1 || rx_bin_index < 2) @(negedge clk_bb);
    window_check(MACRO_T, 0, SERVED_DOMAIN, "T of region 0 after its swap out");
    window_check(MACRO_T, 27, SERVED_DOMAIN, "T of region 0 after its swap out");
    window_check(2, 7, REFUSED_IN_DOMAIN, "W of the new region with adaptation on");
    window_check(0, 7, SERVED_DOMAIN, "W of the old region with adaptation on");

    aon_cycles(50);
    pause_smp();
    pause_bb();
    drain_bb();
    wait_samples_delivered();
    check_smp_counters();
    check_bb_counters();
    $display("CHECKED windows: reset values, %0d refusals (unlisted, read-only, CMD read, words beyond depth, macros 9 to 15, busy macros, stopped domains), %0d window accesses, access time max %0d aon, %0d domain, refusal max %0d clk_aon cycles",
             refusals_checked, windows_checked, max_aon_access, max_domain_access, max_refusal);
  endtask

  // MEMORY IMAGES THROUGH THE WINDOW
  task automatic fill_words(input int macro, input int first, input int count);
    bit [31:0] value;
    bit [31:0] ignored;
    bit error;
    reg_write_word(ADDR_WIN_ADDR, (macro << 10) | first, SERVED_AON);
    for (int i = 0; i < count; i++) begin
      do value = $urandom; while (value == 0);
      reg_access(1, ADDR_WIN_DATA, value, SERVED_DOMAIN, ignored, error);
      if (error) return;
      if (macro < MACRO_X0) bb_model.w_write(macro, first + i, value);
      else smp_model.t_write(first + i, value);
    end
  endtask

  // A zero word at power-up would hide a write that a CLEAR skips.
  task automatic learn_words(input int macro, input int first, input int count);
    bit [31:0] value;
    bit error;
    reg_write_word(ADDR_WIN_ADDR, (macro << 10) | first, SERVED_AON);
    for (int i = 0; i < count; i++) begin
      reg_access(0, ADDR_WIN_DATA, 0, SERVED_DOMAIN, value, error);
      if (error) return;
      if (value == 0) fail($sformatf("bench: macro %0d word %0d is zero at power-up", macro, first + i));
      if (macro < MACRO_X0) bb_model.w_write(macro, first + i, value);
      else smp_model.t_write(first + i, value);
    end
  endtask

  task automatic verify_words(input int macro, input int first, input int count, input string what);
    bit [31:0] value;
    bit [31:0] expected;
    bit error;
    bit known;
    int wrong;
    string listed;
    reg_write_word(ADDR_WIN_ADDR, (macro << 10) | first, SERVED_AON);
    wrong = 0;
    listed = "";
    for (int i = 0; i < count; i++) begin
      window_label = $sformatf(" (macro %0d word %0d)", macro, first + i);
      reg_access(0, ADDR_WIN_DATA, 0, SERVED_DOMAIN, value, error);
      window_label = "";
      windows_checked++;
      if (error) continue;
      expected = model_word(macro, first + i, known);
      if (!known) begin
        fail($sformatf("bench: %s macro %0d word %0d has no known value", what, macro, first + i));
      end else if (value !== expected) begin
        wrong++;
        if (wrong <= 6) listed = {listed, $sformatf(" %0d: %h, model %h;", first + i, value, expected)};
      end
    end
    if (wrong > 0) fail($sformatf("%s: %0d words of macro %0d differ, word:%s", what, wrong, macro, listed));
  endtask

  // STOPS SWEPT OVER CLEAR AND SWAP
  // Delays of the first stop request from the start of the register write that starts the sequence,
  // and gaps from a restart to the next request, in clk_aon cycles. A first request one cycle earlier
  // is sampled before the command leaves for the domain, which then takes it after the restart.
  localparam int T_CLEAR_FIRST = 2;
  localparam int T_CLEAR_BEHIND_SWAP = 15;
  localparam int T_CLEAR_MIDDLE_GAP = 25;
  localparam int T_CLEAR_END_GAP = 26;
  localparam int T_CLEAR_FIRST_END_GAP = 20;
  localparam int SWAP_EARLY = 4;
  localparam int SWAP_MIDDLE = 10;
  localparam int SWAP_LATE = 20;
  localparam int W_CLEAR_FIRST = 2;
  localparam int W_CLEAR_MIDDLE_GAP = 100;
  localparam int W_CLEAR_END_GAP = 113;

  // W words around the three stops of a CLEAR, {first, count}
  localparam int W_SPANS[3][2] = '{'{6, 12}, '{242, 12}, '{500, 12}};

  int stops_swept = 0;
  int stops_clock_off = 0;
  bit sweep_clock_off = 0;  // the peer switches its clock off while the domain is stopped

  task automatic resume_after_stop(input int domain);
    if (sweep_clock_off) begin
      switch_clock_off(domain);
      stops_clock_off++;
    end
    restart(domain);
    stops_swept++;
  endtask

  // Moving the request by one clk_aon cycle moves the stop by several domain cycles. A sweep counts
  // the domain edges from the clk_aon edge that launches its command into the domain (the origin) to
  // the one that clears the root gate enable, GATE_LEAD cycles before pwr_*_stopped rises. Both cross
  // into the domain through two-flop synchronizers on its root clock, so the count differs by a fixed
  // number from the domain cycles that run between the command's arrival and the gate's closing. Step
  // 0 sets the base. Each later step aims at the first offset from the base that no step has reached:
  // the request comes the fewest clk_aon cycles later that give at least that many domain edges by the
  // gate edge, predicted from the last edge and period measured, and the domain clock slips the edges
  // beyond it once the request is sampled. The offset reached is measured, and its error corrects the
  // next aim.
  localparam int REGION_LAUNCH = 4;  // clk_aon cycles from the request to the launch of a forced region
  localparam int GATE_LEAD = 3;      // clk_aon cycles from the gate enable clearing to pwr_*_stopped
  localparam int SWEEP_SPAN = 32;    // offsets from the base that a sweep records

  longint              sweep_origin = -1;  // launch edge of an earlier command that the next step counts from
  longint              sweep_base[2];      // domain edges from the origin to the gate edge at step 0
  int                  sweep_gate_cycles[2];  // clk_aon cycles from the stop's sampling edge to the gate edge at step 0
  longint              sweep_correction[2];
  bit [SWEEP_SPAN-1:0] sweep_reached[2];

  function automatic longint domain_edges_at(int domain, longint aon_index);
    if (aon_index <= aon_edge) return edges_at(domain, aon_index);
    return edges_by(domain, aon_edge_time(aon_index));
  endfunction

  function automatic bit sweep_complete(int domain, int steps);
    for (int offset = 0; offset < steps; offset++) if (!sweep_reached[domain][offset]) return 0;
    return 1;
  endfunction

  function automatic void check_sweep(int domain, int steps, string what);
    if (!sweep_complete(domain, steps))
      fail($sformatf("bench: stops of the %s reached only domain offsets %b from its base of %0d edges", what,
                     sweep_reached[domain], sweep_base[domain]));
    note($sformatf("%s: domain offsets %b from %0d edges", what, sweep_reached[domain], sweep_base[domain]));
  endfunction

  task automatic swept_stop(input int domain, input int delay, input int launch, input int step);
    longint origin;
    longint target;
    longint planned;
    longint reached;
    longint gate_edge;
    int offset;
    int later;
    aon_cycles(delay);
    origin = (sweep_origin >= 0) ? sweep_origin : request_aon_edge + launch;
    offset = 0;
    later = 0;
    if (step == 0) begin
      sweep_reached[domain] = 0;
      sweep_correction[domain] = 0;
    end else begin
      while (offset < SWEEP_SPAN - 1 && sweep_reached[domain][offset]) offset++;
      target = sweep_base[domain] + offset + sweep_correction[domain];
      while (later < 64 && edges_by(domain, sampling_time(later + 1) + sweep_gate_cycles[domain] * aon_period)
                           - domain_edges_at(domain, origin) < target) later++;
    end
    aon_cycles(later);
    fork
      request_stop(domain);
      begin
        aon_cycles(2);
        if (step > 0) begin
          planned = edges_by(domain, aon_edge_time(stop_aon_edge + sweep_gate_cycles[domain])) - domain_edges_at(domain, origin);
          if (planned < target)
            fail($sformatf("bench: stop of sweep step %0d requested %0d %s edges before its gate edge, aimed at %0d", step,
                           planned, domain ? "clk_bb" : "clk_smp", target));
          else if (domain == 0) smp_slip = int'(planned - target);
          else bb_slip = int'(planned - target);
        end
      end
    join

    // offset reached
    gate_edge = stopped_aon_edge - GATE_LEAD;
    reached = edges_at(domain, gate_edge) - edges_at(domain, origin);
    if (step == 0) begin
      sweep_base[domain] = reached;
      sweep_gate_cycles[domain] = int'(gate_edge - stop_aon_edge);
    end
    if (margin_at(domain, origin) == 0 || margin_at(domain, gate_edge) == 0) begin
      note($sformatf("sweep step %0d: a %s edge in the time step of the origin or the gate edge, offset not counted", step,
                     domain ? "clk_bb" : "clk_smp"));
    end else begin
      if (reached >= sweep_base[domain] && reached < sweep_base[domain] + SWEEP_SPAN)
        sweep_reached[domain][reached - sweep_base[domain]] = 1;
      if (step > 0) sweep_correction[domain] += sweep_base[domain] + offset - reached;
      note($sformatf("sweep step %0d: %0d %s edges from the origin to the gate edge, offset %0d aimed at %0d", step, reached,
                     domain ? "clk_bb" : "clk_smp", reached - sweep_base[domain], offset));
    end
    resume_after_stop(domain);
  endtask

  // The stop request follows the start of the register write by delay clk_aon cycles.
  task automatic command_and_stop(input int domain, input bit [7:0] address, input bit [31:0] value,
                                  input int delay, input int step);
    fork
      reg_write_word(address, value, SERVED_AON);
      swept_stop(domain, delay, (address == ADDR_MAINS) ? REGION_LAUNCH : CONFIG_LAUNCH, step);
    join
  endtask

  task automatic later_stop(input int domain, input int gap);
    aon_cycles(gap);
    request_stop(domain);
    resume_after_stop(domain);
  endtask

  // The mains timer would change the region 41667 clk_aon cycles into a run, so every long run forces it.
  function automatic bit [31:0] forced_region(int region);
    return (32'h1 << 21) | (region << 18) | 41667;
  endfunction

  // T CLEAR RUN
  // The CLEAR is written while a swap runs, so the first stop lands where the swap ends and the CLEAR
  // starts. Its offset is counted from the swap's launch.
  task automatic clear_behind_swap(input int step, inout int region);
    region = (region + 1) % REGIONS;
    fill_words(MACRO_T, 0, 256);
    reg_write_word(ADDR_MAINS, forced_region(region), SERVED_AON);
    sweep_origin = request_aon_edge + REGION_LAUNCH;
    command_and_stop(0, ADDR_CMD, 32'h1, T_CLEAR_BEHIND_SWAP, step);
    sweep_origin = -1;
    later_stop(0, T_CLEAR_MIDDLE_GAP);
    later_stop(0, T_CLEAR_END_GAP);
    bb_model.set_region(region);
    expected_swaps++;
    wait_swap(region);
    wait_clear_done();
    if (!smp_model.swap(region)) fail("bench: swap loads T words of unknown value");
    smp_model.clear();
    bb_model.clear();
    verify_words(MACRO_T, 0, 256, $sformatf("T after a CLEAR behind a swap, sweep step %0d%s", step,
                                              sweep_clock_off ? " with clk_smp off" : ""));
  endtask

  task automatic run_clear_smp_stops();
    int steps;
    int behind;
    int region;
    if (!$value$plusargs("steps=%d", steps)) steps = 9;
    start_up(0);
    reg_write_word(ADDR_MAINS, forced_region(0), SERVED_AON);
    learn_words(MACRO_T, 0, 256);

    // straight after the command, over the power-up contents
    smp_model.clear();
    bb_model.clear();
    command_and_stop(0, ADDR_CMD, 32'h1, T_CLEAR_FIRST, 0);
    later_stop(0, T_CLEAR_MIDDLE_GAP);
    later_stop(0, T_CLEAR_FIRST_END_GAP);
    wait_clear_done();
    verify_words(MACRO_T, 0, 256, "T after a CLEAR stopped three times");

    region = 0;
    behind = 0;
    for (int step = 0; step < steps || (!sweep_complete(0, steps) && step < 2 * steps); step++) begin
      clear_behind_swap(step, region);
      behind++;
    end
    check_sweep(0, steps, "T CLEAR sweep behind a swap");
    sweep_clock_off = 1;
    clear_behind_swap(0, region);
    sweep_clock_off = 0;

    expect_register(ADDR_SMP_STATE, SERVED_DOMAIN, (expected_swaps << 16) | 32'h20 | region, 32'hFFFF_003F,
                    "SMP_STATE at the end");
    $display("CHECKED clear_smp_stops: %0d smp stops (%0d with the clock off) over %0d CLEARs, one over the power-up contents and %0d held behind a swap, T read back whole after each",
             stops_swept, stops_clock_off, behind + 2, behind + 1);
  endtask

  // SWAP RUN
  // T of the region leaving the bank and of the one entering it are refilled first, so that a lost
  // write-back or read shows in the words read back.
  // A negative delay leaves the swap unstopped.
  task automatic stopped_swap(input int delay, input int step, inout int region);
    int from;
    int words;
    words = 4 + fir_taps / 2;
    from = region;
    region = (region + 1) % REGIONS;
    fill_words(MACRO_T, 34 * from, words);
    fill_words(MACRO_T, 34 * region, words);
    if (delay >= 0) command_and_stop(0, ADDR_MAINS, forced_region(region), delay, step);
    else reg_write_word(ADDR_MAINS, forced_region(region), SERVED_AON);
    bb_model.set_region(region);
    settle_swap(region);
    verify_words(MACRO_T, 34 * from, words, $sformatf("T of region %0d swapped out, sweep step %0d", from, step));
    verify_words(MACRO_T, 34 * region, words, $sformatf("T of region %0d swapped in, sweep step %0d", region, step));
  endtask

  task automatic run_swap_stops();
    int steps;
    int region;
    if (!$value$plusargs("steps=%d", steps)) steps = 6;
    start_up(1);
    reg_write_word(ADDR_MAINS, forced_region(0), SERVED_AON);
    region = 0;
    for (int step = 0; step < steps || (!sweep_complete(0, steps) && step < 2 * steps); step++) stopped_swap(SWAP_EARLY, step, region);
    check_sweep(0, steps, $sformatf("swap sweep at delay %0d", SWAP_EARLY));
    for (int step = 0; step < steps || (!sweep_complete(0, steps) && step < 2 * steps); step++) stopped_swap(SWAP_MIDDLE, step, region);
    check_sweep(0, steps, $sformatf("swap sweep at delay %0d", SWAP_MIDDLE));
    for (int step = 0; step < steps + 3 || (!sweep_complete(0, steps + 3) && step < 2 * steps + 6); step++)
      stopped_swap(SWAP_LATE, step, region);
    check_sweep(0, steps + 3, $sformatf("swap sweep at delay %0d", SWAP_LATE));
    sweep_clock_off = 1;
    stopped_swap(SWAP_MIDDLE, 0, region);
    sweep_clock_off = 0;

    // a last swap without a stop writes the bank that the last stopped swap loaded
    stopped_swap(-1, 0, region);
    verify_words(MACRO_T, 0, 256, "T after the swaps");
    expect_register(ADDR_SMP_STATE, SERVED_DOMAIN, (expected_swaps << 16) | 32'h20 | region, 32'hFFFF_003F,
                    "SMP_STATE at the end");
    $display("CHECKED swap_stops: %0d swaps, %0d smp stops (%0d with the clock off) swept over them, T of both regions read back after each and whole at the end",
             expected_swaps, stops_swept, stops_clock_off);
  endtask

  // MAINS TIMER FROM POWER-ON
  // Until the first zero crossing the timer counts from the edge at which the aon logic leaves reset,
  // three edges after the release edge, so a read sampled at edge P finds n = P - release - 3.
  longint timer_release_edge = 0;  // first clk_aon edge that sees rst_n high

  always @(posedge clk_aon) if (rst_n !== 1'b1) timer_release_edge = aon_edge + 1;

  // The next access is sampled at the edge where the timer count reaches count.
  task automatic wait_timer_count(input longint count);
    while (aon_edge < timer_release_edge + count + 2) @(negedge clk_aon);
    if (aon_edge != timer_release_edge + count + 2) fail($sformatf("bench: timer count %0d already passed", count));
    access_now = 1;
  endtask

  task automatic expect_region_at(input longint count, input int length, input string what);
    bit [31:0] value;
    longint expected;
    wait_timer_count(count);
    reg_read(ADDR_REGION, SERVED_AON, value);
    expected = (count / length > 5) ? 5 : count / length;
    if (value[2:0] != expected)
      fail($sformatf("REGION %s: reads %0d at count %0d with REGION_LEN %0d, expected %0d", what, value[2:0], count,
                     length, expected));
  endtask

  // Region boundaries at their exact count, and smp reads sampled two and three edges after a region
  // change, which find the smp mailbox busy with the region load while bb is stopped. REGION_LEN 6554
  // puts the fifth threshold at 32770, past bit 15.
  task automatic timer_from_power_on();
    longint count;
    int length;
    request_stop(1);
    count = aon_edge - timer_release_edge;
    length = (count + 16) / 2;
    if (length < 24) length = 24;
    reg_write_word(ADDR_MAINS, length, SERVED_AON);
    wait_timer_count(2 * length + 2);
    expect_register(ADDR_SMP_SAMPLES, SERVED_DOMAIN, smp_model.samples, '1, "SMP_SAMPLES behind a region load");
    expect_region_at(3 * length, length, "at boundary 3");
    expect_region_at(4 * length - 1, length, "before boundary 4");
    wait_timer_count(5 * length + 3);
    expect_register(ADDR_SMP_SAMPLES, SERVED_DOMAIN, smp_model.samples, '1, "SMP_SAMPLES behind a region load");
    expect_region_at(6 * length, length, "past boundary 5");

    reg_write_word(ADDR_MAINS, 6554, SERVED_AON);
    expect_region_at(aon_edge - timer_release_edge, 6554, "with REGION_LEN 6554");
    restart(1);
  endtask

  // PENDING CLEAR AT A RESTART
  // A CLEAR written while bb is stopped must survive a BB_CFG load that goes ahead of it at the restart.
  // The first restart is timed, and the write then lands 2 or 3 cycles before the restart completes,
  // after the restart load has left.
  task automatic clear_behind_restart_load();
    bit [31:0] config_value;
    longint released;
    int restart_cycles;
    reg_read(ADDR_BB_CFG, SERVED_AON, config_value);
    request_stop(1);
    fork
      restart(1);
      begin
        wait (pwr_bb_stop_req === 1'b0);
        released = aon_edge;
        wait (pwr_bb_stopped === 1'b0);
        restart_cycles = int'(aon_edge - released);
      end
    join

    for (int lead = 2; lead <= 3; lead++) begin
      for (int macro = 0; macro < REGIONS; macro++) fill_words(macro, W_SPANS[1][0], 2);
      request_stop(1);
      reg_write_word(ADDR_CMD, 32'h1, SERVED_AON);
      smp_model.clear();
      bb_model.clear();
      fork
        restart(1);
        begin
          wait (pwr_bb_stop_req === 1'b0);
          released = aon_edge;
          while (aon_edge < released + restart_cycles - lead - 1) @(negedge clk_aon);
          access_now = 1;
          reg_write_word(ADDR_BB_CFG, config_value, SERVED_AON);
        end
      join
      wait_clear_done();
      for (int macro = 0; macro < REGIONS; macro++)
        verify_words(macro, W_SPANS[1][0], 2, $sformatf("W after a CLEAR behind a BB_CFG load, %0d cycles ahead", lead));
    end
  endtask

  // W CLEAR RUN
  task automatic stopped_w_clear(input int step);
    smp_model.clear();
    bb_model.clear();
    command_and_stop(1, ADDR_CMD, 32'h1, W_CLEAR_FIRST, step);
    later_stop(1, W_CLEAR_MIDDLE_GAP);
    later_stop(1, W_CLEAR_END_GAP);
    wait_clear_done();
  endtask

  task automatic refilled_w_clear(input int step);
    for (int macro = 0; macro < REGIONS; macro++)
      foreach (W_SPANS[span]) fill_words(macro, W_SPANS[span][0], W_SPANS[span][1]);
    stopped_w_clear(step);
    for (int macro = 0; macro < REGIONS; macro++)
      foreach (W_SPANS[span])
        verify_words(macro, W_SPANS[span][0], W_SPANS[span][1],
                     $sformatf("W after sweep step %0d%s", step, sweep_clock_off ? " with clk_bb off" : ""));
  endtask

  task automatic run_clear_bb_stops();
    int steps;
    int clears;
    if (!$value$plusargs("steps=%d", steps)) steps = 4;
    start_up(0);
    timer_from_power_on();
    reg_write_word(ADDR_MAINS, forced_region(0), SERVED_AON);
    for (int macro = 0; macro < REGIONS; macro++)
      foreach (W_SPANS[span]) learn_words(macro, W_SPANS[span][0], W_SPANS[span][1]);

    // the first CLEAR meets the power-up contents everywhere, later ones only the refilled spans
    stopped_w_clear(0);
    for (int macro = 0; macro < REGIONS; macro++) verify_words(macro, 0, 512, "W after a CLEAR over the power-up contents");
    verify_words(MACRO_T, 0, 256, "T after a CLEAR over the power-up contents");
    clears = 1;
    for (int step = 1; step < steps || (!sweep_complete(1, steps) && step < 2 * steps); step++) begin
      refilled_w_clear(step);
      clears++;
    end
    check_sweep(1, steps, "W CLEAR sweep");
    sweep_clock_off = 1;
    refilled_w_clear(0);
    sweep_clock_off = 0;
    clear_behind_restart_load();

    $display("CHECKED clear_bb_stops: %0d bb stops (%0d with the clock off) over %0d CLEARs, all of W and T read back after the first, the refilled W spans after the others",
             stops_swept, stops_clock_off, clears + 1);
  endtask

  // SHORT SYMBOLS RUN
  // Register stages of the tone pipeline, from the weight read to the write-back.
  localparam int TONE_STAGES = 7;

  task automatic run_short_symbols();
    int longest;
    int guard;
    int tones[$];
    start_up(1);
    make_echo();
    configure(ADDR_BB_CFG, BB_ADAPTING);
    bb_continuous = 0;
    short_lead = 1;

    // symbols of 1 to TONE_STAGES + 1 bins, each followed at once by a full one
    longest = TONE_STAGES + 1;
    rx_plan = '{TONES};
    for (int length = 1; length <= longest; length++) begin
      rx_plan.push_back(length);
      rx_plan.push_back(TONES);
    end
    repeat (rx_plan.size() - 1) tx_plan.push_back(TONES);
    bb_traffic = 1;
    guard = 0;
    while ((rx_output_symbols < 2 * longest + 1 || output_queue.size() > 0) && guard < 100000) begin
      @(negedge clk_bb);
      guard++;
    end
    if (guard >= 100000) fail("symbol plan did not complete");
    if (symbols_joined != longest || symbols_apart != 0)
      fail($sformatf("bench: %0d of %0d short symbols followed at once by the next", symbols_joined, longest));

    drain_bb();
    check_bb_counters();
    configure(ADDR_BB_CFG, BB_FILTERING);
    for (int tone = 0; tone <= longest + 1; tone++) tones.push_back(tone);
    tones.push_back(100 + $urandom_range(300));
    tones.push_back(TONES - 1);
    check_weights(0, tones, "weight after short symbols");
    $display("CHECKED short_symbols: receive symbols of 1 to %0d bins, each followed at once by 411 bins (second bin up to %0d clk_bb cycles after the first), %0d bins bit-exact, %0d weights read back",
             longest, follow_gap_max, bins_checked, tones.size());
  endtask

  // Every sample and bin of the last power-on epoch has left the block by the end of a run.
  task automatic final_delivery_check();
    pause_smp();
    drain_bb();
    if (gap_start >= 0 && pwr_smp_stopped === 1'b0) resolve_drops();
    wait_samples_delivered();
    if (sample_next != expected_samples.size())
      fail($sformatf("%0d cancelled samples not delivered by the end of the run", expected_samples.size() - sample_next));
    if (replica_queue.size() > 0) fail($sformatf("%0d replica words not delivered by the end of the run", replica_queue.size()));
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", smp_period)) smp_period = 13.333;
    if (smp_period < SMP_PERIOD_MIN_NS || smp_period > SMP_PERIOD_MAX_NS) begin
      fail($sformatf("bench: clk_smp period %.3f ns outside the %.1f to %.1f ns that the bench accepts", smp_period,
                     SMP_PERIOD_MIN_NS, SMP_PERIOD_MAX_NS));
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("metal_rev=%d", metal_rev));
    void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    multi_field_writes = $test$plusargs("multi_field_writes");
    $timeformat(-9, 1, " ns", 12);
    bb_period = 20.0;
    aon_period = 40.0;
    smp_offset = $urandom_range(int'(smp_period * 100.0)) / 100.0;
    bb_offset = $urandom_range(2000) / 100.0;
    aon_offset = $urandom_range(4000) / 100.0;

    // rst_n falls after time 0 so that every asynchronous reset sees an edge
    #1;
    rst_n = 0;
    in_power_on = 1;
    mains_zc = 0;
    afe_tx_word = 0;
    afe_tx_strobe = 0;
    afe_adc_word = 0;
    afe_adc_strobe = 0;
    bb_smp_ready = 0;
    bb_bin_in_re = 0;
    bb_bin_in_im = 0;
    bb_bin_in_last = 0;
    bb_bin_in_valid = 0;
    bb_bin_out_ready = 0;
    bb_tone_data = 0;
    bb_tone_last = 0;
    bb_tone_valid = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    pwr_smp_stop_req = 0;
    pwr_bb_stop_req = 0;
    pwr_smp_clk_good = 1;
    pwr_bb_clk_good = 1;
    clk_scan = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    smp_clock_on = 1;
    bb_clock_on = 1;
    smp_model = new(48);
    bb_model = new();
    clocks_go = 1;
    #(4.0 * aon_period);

    case (test_name)
      "workload":        run_workload();
      "restart": begin
        run_restart();
        run_reset_crossing();
      end
      "resets": begin
        run_resets();
        run_reset_length();
      end
      "reset_length":    run_reset_length();
      "reset_crossing":  run_reset_crossing();
      "symbols":         run_symbols();
      "regions":         run_regions();
      "windows":         run_windows();
      "clear_smp_stops": run_clear_smp_stops();
      "clear_bb_stops":  run_clear_bb_stops();
      "swap_stops":      run_swap_stops();
      "short_symbols":   run_short_symbols();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    final_delivery_check();
    if (bb_model.unknown_reads > 0) fail($sformatf("bench: %0d weights used before they were known", bb_model.unknown_reads));
    if (sram_activity_pkg::idle_edges > 0)
      fail($sformatf("%0d macro clock edges without an access, the first at %0t in %s", sram_activity_pkg::idle_edges,
                     sram_activity_pkg::first_idle_time, sram_activity_pkg::first_idle_macro));
    $display("RESULT %s seed %0d: %0d errors at %0t", test_name, seed, error_count, $time);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 3000.0;
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
