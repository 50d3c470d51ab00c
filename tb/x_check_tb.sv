// Four-state check that no control output of the echo canceller is unknown once reset has been applied.
module x_check_tb;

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

  localparam real RESET_NS = 320.0;  // minimum rst_n length, 8 clk_aon cycles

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

  fordyce_ec dut (.*);

  // CLOCKS
  always #6.6665 clk_smp = !clk_smp;
  always #10.0 clk_bb = !clk_bb;
  always #20.0 clk_aon = !clk_aon;

  // RUN OPTIONS
  // With +random_inputs every input but the clocks, rst_n and the mode pins takes random values
  // in four states during reset, and afterwards wherever no strobe, valid or request qualifies it.
  bit random_inputs = 0;
  int unsigned seed = 1;
  bit [7:0] metal_rev = 0;  // expected METAL_REV, ID[15:8]
  int traffic_cycles = 60;

  // MONITOR
  // Every control output is sampled at each falling edge of every clock from 1 ns after rst_n falls.
  bit checking = 0;
  bit in_reset = 0;
  int failures = 0;
  int samples = 0;
  int stalls = 0;
  int reset_samples = 0;
  int reset_failures = 0;
  int port_failures = 0;
  int register_checks = 0;
  int register_failures = 0;
  int highs [4] = '{default: 0};  // rep strobe, smp valid, bin out valid, reg_ack

  function automatic void check_controls(string clock_name);
    logic [9:0] controls;
    if (!checking) return;
    controls = {afe_rep_strobe, bb_smp_valid, bb_bin_in_ready, bb_bin_out_valid, bb_bin_out_last, bb_tone_ready,
                reg_ack, reg_error, pwr_smp_stopped, pwr_bb_stopped};
    samples++;
    if (afe_rep_strobe === 1'b1) highs[0]++;
    if (bb_smp_valid === 1'b1) highs[1]++;
    if (bb_bin_out_valid === 1'b1) highs[2]++;
    if (reg_ack === 1'b1) highs[3]++;
    if ($isunknown(controls)) begin
      failures++;
      if (failures <= 10)
        $display("X FAIL at %0t (%s): rep_strobe %b smp_valid %b bin_in_ready %b bin_out_valid %b bin_out_last %b tone_ready %b reg_ack %b reg_error %b smp_stopped %b bb_stopped %b",
                 $time, clock_name, afe_rep_strobe, bb_smp_valid, bb_bin_in_ready, bb_bin_out_valid, bb_bin_out_last,
                 bb_tone_ready, reg_ack, reg_error, pwr_smp_stopped, pwr_bb_stopped);
    end

    // Reset values while rst_n is low
    if (in_reset) begin
      reset_samples++;
      if (afe_rep_strobe !== 1'b0 || afe_rep_word !== '0 || bb_smp_valid !== 1'b0 || bb_smp_data !== '0 ||
          bb_bin_in_ready !== 1'b0 || bb_bin_out_valid !== 1'b0 || bb_bin_out_re !== '0 || bb_bin_out_im !== '0 ||
          bb_bin_out_last !== 1'b0 || bb_tone_ready !== 1'b0 || reg_ack !== 1'b0 || reg_error !== 1'b0 ||
          reg_rdata !== '0 || pwr_smp_stopped !== 1'b1 || pwr_bb_stopped !== 1'b1) begin
        reset_failures++;
        if (reset_failures <= 10)
          $display("X FAIL at %0t (%s): output not at its reset value with rst_n low: rep %b/%h smp %b/%h ready %b/%b bin out %b/%h/%h/%b reg %b/%b/%h stopped %b/%b",
                   $time, clock_name, afe_rep_strobe, afe_rep_word, bb_smp_valid, bb_smp_data, bb_bin_in_ready,
                   bb_tone_ready, bb_bin_out_valid, bb_bin_out_re, bb_bin_out_im, bb_bin_out_last, reg_ack, reg_error,
                   reg_rdata, pwr_smp_stopped, pwr_bb_stopped);
      end
    end

    // No port shows a transfer while its domain is stopped or not yet ready
    if (pwr_smp_stopped === 1'b1 && afe_rep_strobe !== 1'b0 ||
        pwr_bb_stopped === 1'b1 && (bb_bin_in_ready !== 1'b0 || bb_tone_ready !== 1'b0 || bb_bin_out_valid !== 1'b0)) begin
      port_failures++;
      if (port_failures <= 10)
        $display("X FAIL at %0t (%s): a port is open while its domain is stopped: smp_stopped %b rep_strobe %b bb_stopped %b bin_in_ready %b tone_ready %b bin_out_valid %b",
                 $time, clock_name, pwr_smp_stopped, afe_rep_strobe, pwr_bb_stopped, bb_bin_in_ready, bb_tone_ready,
                 bb_bin_out_valid);
    end
  endfunction

  always @(negedge clk_smp) check_controls("clk_smp");
  always @(negedge clk_bb) check_controls("clk_bb");
  always @(negedge clk_aon) check_controls("clk_aon");

  // FOUR-STATE VALUES
  function automatic logic four_state_bit();
    case ($urandom_range(3))
      0: return 1'b0;
      1: return 1'b1;
      2: return 1'bx;
      default: return 1'bz;
    endcase
  endfunction

  function automatic logic [31:0] four_state_word();
    logic [31:0] word;
    foreach (word[i]) word[i] = four_state_bit();
    return word;
  endfunction

  // REGISTER ACCESS
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data,
                        output logic [31:0] value, output logic error);
    int guard;
    @(negedge clk_aon);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    guard = 0;
    do begin
      @(negedge clk_aon);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 100);
    if (guard >= 100) begin
      $display("X FAIL: no acknowledge for address %h", address);
      stalls++;
    end
    value = reg_rdata;
    error = reg_error;
    reg_req = 0;
    if (random_inputs) begin
      reg_write = four_state_bit();
      reg_addr = four_state_word();
      reg_wdata = four_state_word();
    end
    guard = 0;
    do begin
      @(negedge clk_aon);
      guard++;
    end while (reg_ack !== 1'b0 && guard < 100);
  endtask

  task automatic poke(input bit write, input bit [7:0] address, input bit [31:0] data);
    logic [31:0] value;
    logic error;
    access(write, address, data, value, error);
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] expected, input bit [31:0] mask,
                                 input string name);
    logic [31:0] value;
    logic error;
    access(0, address, 0, value, error);
    register_checks++;
    if (error !== 1'b0 || (value & mask) !== (expected & mask)) begin
      register_failures++;
      $display("X FAIL: %s reads %h (error %b), reset value %h under mask %h", name, value, error, expected, mask);
    end
  endtask

  task automatic wait_running(input string when);
    int guard;
    guard = 0;
    while ((pwr_smp_stopped !== 1'b0 || pwr_bb_stopped !== 1'b0) && guard < 200) begin
      @(negedge clk_aon);
      guard++;
    end
    if (guard >= 200) begin
      $display("X FAIL: domains not running %s", when);
      stalls++;
    end
  endtask

  // TRAFFIC
  // The constant run offers strobes and bins at their full rates with known data, so that every
  // handshake output toggles. The random run follows the port protocols with random timing.
  bit traffic = 0;
  bit scrambling = 0;  // rst_n low in the random run
  bit smp_hold = 0;  // the peer has stopped its traffic ahead of a stop request
  bit bb_hold = 0;
  int smp_phase = 0;
  int tx_gap = 3;
  int adc_gap = 3;

  function automatic bit smp_open();
    return traffic && !smp_hold && pwr_smp_stop_req === 1'b0 && pwr_smp_stopped === 1'b0;
  endfunction

  function automatic bit bb_open();
    return traffic && !bb_hold && pwr_bb_stop_req === 1'b0 && pwr_bb_stopped === 1'b0;
  endfunction

  always @(negedge clk_smp) begin
    if (!random_inputs) begin
      afe_tx_strobe <= 0;
      afe_adc_strobe <= 0;
      if (traffic) begin
        smp_phase <= (smp_phase + 1) % 3;
        if (smp_phase == 0) begin
          afe_tx_strobe <= 1;
          afe_tx_word <= 10'($urandom);
          afe_adc_strobe <= 1;
          afe_adc_word <= 12'($urandom);
        end
      end
    end else if (scrambling) begin
      afe_tx_strobe = four_state_bit();
      afe_adc_strobe = four_state_bit();
      afe_tx_word = 10'(four_state_word());
      afe_adc_word = 12'(four_state_word());
    end else begin
      tx_gap++;
      adc_gap++;
      afe_tx_strobe = smp_open() && tx_gap >= 3 && $urandom_range(1);
      afe_adc_strobe = smp_open() && adc_gap >= 3 && $urandom_range(1);
      afe_tx_word = afe_tx_strobe ? 10'($urandom) : 10'(four_state_word());
      afe_adc_word = afe_adc_strobe ? 12'($urandom) : 12'(four_state_word());
      if (afe_tx_strobe) tx_gap = 0;
      if (afe_adc_strobe) adc_gap = 0;
    end
  end

  int bin_index = 0;
  int tone_index = 0;
  bit bin_offered = 0;
  bit tone_offered = 0;

  always @(negedge clk_bb) begin
    if (!random_inputs) begin
      bb_smp_ready <= traffic;
      bb_bin_out_ready <= traffic || bb_hold;
      if (bb_bin_in_valid && bb_bin_in_ready) begin
        bin_index <= (bin_index + 1) % 16;
      end
      if (bb_tone_valid && bb_tone_ready) begin
        tone_index <= (tone_index + 1) % 16;
      end
      bb_bin_in_valid <= traffic;
      bb_bin_in_re <= 16'($urandom);
      bb_bin_in_im <= 16'($urandom);
      bb_bin_in_last <= (bin_index == 15);
      bb_tone_valid <= traffic;
      bb_tone_data <= 8'($urandom);
      bb_tone_last <= (tone_index == 15);
    end else if (scrambling) begin
      bb_smp_ready = four_state_bit();
      bb_bin_out_ready = four_state_bit();
      bb_bin_in_valid = four_state_bit();
      bb_bin_in_last = four_state_bit();
      bb_bin_in_re = 16'(four_state_word());
      bb_bin_in_im = 16'(four_state_word());
      bb_tone_valid = four_state_bit();
      bb_tone_last = four_state_bit();
      bb_tone_data = 8'(four_state_word());
    end else begin
      // The baseband keeps bb_bin_out_ready high from its stop request until it sees pwr_bb_stopped.
      bb_smp_ready = $urandom_range(1);
      bb_bin_out_ready = bb_open() ? $urandom_range(1) : 1'b1;

      // A source holds data and valid until the transfer, so a new offer is drawn only after one.
      if (!bin_offered) begin
        bin_offered = bb_open() && $urandom_range(1);
        bb_bin_in_valid = bin_offered;
        bb_bin_in_re = bin_offered ? 16'($urandom) : 16'(four_state_word());
        bb_bin_in_im = bin_offered ? 16'($urandom) : 16'(four_state_word());
        bb_bin_in_last = bin_offered ? $urandom_range(15) == 0 : four_state_bit();
      end
      if (!tone_offered) begin
        tone_offered = bb_open() && $urandom_range(1);
        bb_tone_valid = tone_offered;
        bb_tone_data = tone_offered ? 8'($urandom) : 8'(four_state_word());
        bb_tone_last = tone_offered ? $urandom_range(15) == 0 : four_state_bit();
      end

      // transfers at the coming edge
      if (bin_offered && bb_bin_in_ready === 1'b1) bin_offered = 0;
      if (tone_offered && bb_tone_ready === 1'b1) tone_offered = 0;
    end
  end

  always @(negedge clk_aon) begin
    if (scrambling) begin
      reg_req = four_state_bit();
      reg_write = four_state_bit();
      reg_addr = 8'(four_state_word());
      reg_wdata = four_state_word();
      pwr_smp_stop_req = four_state_bit();
      pwr_bb_stop_req = four_state_bit();
      pwr_smp_clk_good = four_state_bit();
      pwr_bb_clk_good = four_state_bit();
      mains_zc = four_state_bit();
      scan_in = 8'(four_state_word());
    end else if (random_inputs && traffic && $urandom_range(49) == 0) begin
      mains_zc = !mains_zc;
    end
  end

  // RANDOM REGISTER ACCESSES
  // Mostly listed addresses, with REGION_LEN kept long enough that a region lasts several accesses.
  task automatic random_access();
    bit [7:0] address;
    bit [31:0] data;
    bit [7:0] listed [18] = '{ADDR_ID, ADDR_SMP_CFG, ADDR_BB_CFG, ADDR_MAINS, ADDR_REGION, ADDR_CMD, ADDR_STATUS,
                             ADDR_WIN_ADDR, ADDR_WIN_DATA, ADDR_WIN_DATA, ADDR_SMP_SAMPLES, ADDR_SMP_DROPS,
                             ADDR_SMP_STATE, ADDR_BB_SHORT, ADDR_BB_LONG, ADDR_BB_TX_BAD, ADDR_BB_STATE, ADDR_BB_BINS};
    address = ($urandom_range(7) == 0) ? 8'($urandom) : listed[$urandom_range(17)];
    data = $urandom;
    if (address == ADDR_MAINS) data[17:0] = 18'(100 + $urandom_range(2000));
    poke($urandom_range(1), address, data);
  endtask

  // RANDOM STOPS
  // The peer stops its traffic before it raises the request, and may switch its clock-good off while stopped.
  task automatic random_stop(input int domain);
    int guard;
    if (domain == 0) smp_hold = 1;
    else bb_hold = 1;
    guard = 0;
    while ((domain == 0 ? 0 : bin_offered || tone_offered) && guard < 400) begin
      @(negedge clk_bb);
      guard++;
    end
    repeat (1 + $urandom_range(2)) @(negedge clk_aon);
    if (domain == 0) pwr_smp_stop_req = 1;
    else pwr_bb_stop_req = 1;
    guard = 0;
    while ((domain == 0 ? pwr_smp_stopped : pwr_bb_stopped) !== 1'b1 && guard < 100) begin
      @(negedge clk_aon);
      guard++;
    end
    if (guard >= 100) begin
      $display("X FAIL: domain %0d did not stop", domain);
      stalls++;
    end
    if ($urandom_range(1)) begin
      if (domain == 0) pwr_smp_clk_good = 0;
      else pwr_bb_clk_good = 0;
    end
    repeat ($urandom_range(10)) @(negedge clk_aon);
    if (domain == 0) begin
      pwr_smp_clk_good = 1;
      pwr_smp_stop_req = 0;
    end else begin
      pwr_bb_clk_good = 1;
      pwr_bb_stop_req = 0;
    end
    guard = 0;
    while ((domain == 0 ? pwr_smp_stopped : pwr_bb_stopped) !== 1'b0 && guard < 200) begin
      @(negedge clk_aon);
      guard++;
    end
    if (guard >= 200) begin
      $display("X FAIL: domain %0d did not restart", domain);
      stalls++;
    end
    if (domain == 0) smp_hold = 0;
    else bb_hold = 0;
  endtask

  // SEQUENCE
  initial begin
    int guard;
    int stops;
    int random_accesses;
    bit window_over;
    logic [31:0] value;
    logic error;

    $timeformat(-9, 1, " ns", 0);
    random_inputs = $test$plusargs("random_inputs");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("metal_rev=%d", metal_rev));
    void'($urandom(seed));
    if (random_inputs) traffic_cycles = 400;

    // POWER-ON RESET
    // rst_n is held low for exactly its minimum length.
    scrambling = random_inputs;
    #5;
    rst_n = 0;
    #1;
    checking = 1;
    in_reset = 1;
    #(RESET_NS - 2.0);
    in_reset = 0;
    #1;
    rst_n = 1;
    if (random_inputs) begin
      @(negedge clk_aon);
      scrambling = 0;
      reg_req = 0;
      pwr_smp_stop_req = 0;
      pwr_bb_stop_req = 0;
      pwr_smp_clk_good = 1;
      pwr_bb_clk_good = 1;
      mains_zc = 0;
    end
    wait_running("after reset");

    // Bad input for the check itself: an unknown stop request must show up at the outputs.
    if ($test$plusargs("x_stop_request")) pwr_smp_stop_req = 1'bx;

    // REGISTER RESET VALUES
    expect_register(ADDR_ID, {16'hEC01, metal_rev, 8'h00}, 32'hFFFF_FF00, "ID");
    expect_register(ADDR_SMP_CFG, 32'h0000_9030, 32'h0000_FFFF, "SMP_CFG");
    expect_register(ADDR_BB_CFG, 32'h0000_0058, 32'h0000_00FF, "BB_CFG");
    expect_register(ADDR_MAINS, 32'd41667, 32'h003F_FFFF, "MAINS");
    expect_register(ADDR_REGION, 0, 32'h7, "REGION");
    expect_register(ADDR_STATUS, 32'h3, 32'h3F, "STATUS");
    expect_register(ADDR_WIN_ADDR, 0, 32'h3FFF, "WIN_ADDR");
    expect_register(ADDR_SMP_SAMPLES, 0, '1, "SMP_SAMPLES");
    expect_register(ADDR_SMP_DROPS, 0, '1, "SMP_DROPS");
    expect_register(ADDR_SMP_STATE, 0, 32'hFFFF_003F, "SMP_STATE");
    expect_register(ADDR_BB_SHORT, 0, '1, "BB_SHORT");
    expect_register(ADDR_BB_LONG, 0, '1, "BB_LONG");
    expect_register(ADDR_BB_TX_BAD, 0, '1, "BB_TX_BAD");
    expect_register(ADDR_BB_STATE, 0, 32'h0000_FF1F, "BB_STATE");
    expect_register(ADDR_BB_BINS, 0, '1, "BB_BINS");

    // TRAFFIC
    poke(1, ADDR_SMP_CFG, 32'h1 | (32'd6 << 2) | (32'd4 << 6) | (32'h1 << 10) | (32'd7 << 12));
    poke(1, ADDR_BB_CFG, 32'h1 | (32'd4 << 2) | (32'd1 << 6));
    poke(0, ADDR_SMP_STATE, 0);
    poke(0, ADDR_BB_STATE, 0);
    traffic = 1;
    stops = 0;
    random_accesses = 0;
    window_over = 0;
    if (random_inputs) begin
      fork
        while (!window_over) begin
          repeat ($urandom_range(3)) @(negedge clk_aon);
          random_access();
          random_accesses++;
        end
        while (!window_over) begin
          guard = 20 + $urandom_range(60);
          while (guard > 0 && !window_over) begin
            @(negedge clk_aon);
            guard--;
          end
          if (!window_over) begin
            random_stop($urandom_range(1));
            stops++;
          end
        end
        begin
          repeat (traffic_cycles) @(negedge clk_aon);
          window_over = 1;
        end
      join
    end else begin
      repeat (traffic_cycles) @(negedge clk_aon);
    end
    poke(0, ADDR_STATUS, 0);

    // BOTH DOMAIN RESETS AT THEIR MINIMUM LENGTH
    // Both stop requests go up at one edge and come down at the first edge that sees both domains stopped.
    traffic = 0;
    smp_hold = 1;
    bb_hold = 1;
    guard = 0;
    while ((bin_offered || tone_offered) && guard < 400) begin
      @(negedge clk_bb);
      guard++;
    end
    repeat (2) @(negedge clk_aon);
    pwr_smp_stop_req = 1;
    pwr_bb_stop_req = 1;
    guard = 0;
    while ((pwr_smp_stopped !== 1'b1 || pwr_bb_stopped !== 1'b1) && guard < 100) begin
      @(negedge clk_aon);
      guard++;
    end
    if (guard >= 100) begin
      $display("X FAIL: domains did not stop together");
      stalls++;
    end
    pwr_smp_stop_req = 0;
    pwr_bb_stop_req = 0;
    wait_running("after both domain resets");
    expect_register(ADDR_BB_STATE, 0, 32'h0000_FF00, "BB_STATE counters and valid flags after the bb domain reset");
    expect_register(ADDR_STATUS, 32'h3, 32'hF, "STATUS after both domain resets");
    smp_hold = 0;
    bb_hold = 0;
    traffic = 1;
    repeat (20) @(negedge clk_aon);
    traffic = 0;
    repeat (20) @(negedge clk_aon);

    if (failures == 0 && stalls == 0 && samples > 0 && reset_failures == 0 && reset_samples > 0 &&
        port_failures == 0 && register_failures == 0)
      $display("X CHECK PASS: %s inputs, %0d samples of 10 control outputs, none unknown, %0d samples at reset values with rst_n low, %0d registers at reset values, %0d random accesses, %0d random stops (high: rep strobe %0d, smp valid %0d, bin out valid %0d, reg_ack %0d)",
               random_inputs ? "random" : "constant", samples, reset_samples, register_checks, random_accesses, stops,
               highs[0], highs[1], highs[2], highs[3]);
    else
      $error("X CHECK FAIL: %0d of %0d samples with an unknown control output, %0d of %0d samples off their reset values with rst_n low, %0d open ports while stopped, %0d of %0d registers off their reset values, %0d stalled handshakes",
             failures, samples, reset_failures, reset_samples, port_failures, register_failures, register_checks, stalls);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $error("X CHECK FAIL: watchdog");
    $finish;
  end

endmodule
