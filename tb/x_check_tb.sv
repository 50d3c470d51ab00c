// Four-state check that no control output of the echo canceller is unknown once reset has been applied.
module x_check_tb;

  localparam bit [7:0] ADDR_ID      = 8'h00;
  localparam bit [7:0] ADDR_SMP_CFG = 8'h01;
  localparam bit [7:0] ADDR_BB_CFG  = 8'h02;
  localparam bit [7:0] ADDR_STATUS  = 8'h06;
  localparam bit [7:0] ADDR_SMP_STATE = 8'h12;
  localparam bit [7:0] ADDR_BB_STATE  = 8'h1B;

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

  // MONITOR
  // Every control output is sampled at each falling edge of every clock from 1 ns after rst_n falls.
  bit checking = 0;
  int failures = 0;
  int samples = 0;
  int stalls = 0;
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
        $display("X FAIL at %0t ns (%s): rep_strobe %b smp_valid %b bin_in_ready %b bin_out_valid %b bin_out_last %b tone_ready %b reg_ack %b reg_error %b smp_stopped %b bb_stopped %b",
                 $time, clock_name, afe_rep_strobe, bb_smp_valid, bb_bin_in_ready, bb_bin_out_valid, bb_bin_out_last,
                 bb_tone_ready, reg_ack, reg_error, pwr_smp_stopped, pwr_bb_stopped);
    end
  endfunction

  always @(negedge clk_smp) check_controls("clk_smp");
  always @(negedge clk_bb) check_controls("clk_bb");
  always @(negedge clk_aon) check_controls("clk_aon");

  // REGISTER ACCESS
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data);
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
    reg_req = 0;
    guard = 0;
    do begin
      @(negedge clk_aon);
      guard++;
    end while (reg_ack !== 1'b0 && guard < 100);
  endtask

  // TRAFFIC
  // Strobes and bins at their full rates with known data, so that every handshake output toggles.
  bit traffic = 0;
  int smp_phase = 0;

  always @(negedge clk_smp) begin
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
  end

  int bin_index = 0;
  int tone_index = 0;

  always @(negedge clk_bb) begin
    bb_smp_ready <= traffic;
    bb_bin_out_ready <= traffic;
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
  end

  // SEQUENCE
  initial begin
    int guard;

    #5;
    rst_n = 0;
    #1;
    checking = 1;
    repeat (8) @(posedge clk_aon);
    #3;
    rst_n = 1;

    guard = 0;
    while ((pwr_smp_stopped !== 1'b0 || pwr_bb_stopped !== 1'b0) && guard < 200) begin
      @(negedge clk_aon);
      guard++;
    end
    if (guard >= 200) begin
      $display("X FAIL: domains not running after reset");
      stalls++;
    end

    // Bad input for the check itself: an unknown stop request must show up at the outputs.
    if ($test$plusargs("x_stop_request")) pwr_smp_stop_req = 1'bx;

    access(0, ADDR_ID, 0);
    access(0, ADDR_STATUS, 0);
    access(1, ADDR_SMP_CFG, 32'h1 | (32'd6 << 2) | (32'd4 << 6) | (32'h1 << 10) | (32'd7 << 12));
    access(1, ADDR_BB_CFG, 32'h1 | (32'd4 << 2) | (32'd1 << 6));
    access(0, ADDR_SMP_STATE, 0);
    access(0, ADDR_BB_STATE, 0);
    traffic = 1;
    repeat (60) @(negedge clk_aon);
    access(0, ADDR_STATUS, 0);
    traffic = 0;
    repeat (20) @(negedge clk_aon);

    if (failures == 0 && stalls == 0 && samples > 0)
      $display("X CHECK PASS: %0d samples of 10 control outputs, none unknown (high: rep strobe %0d, smp valid %0d, bin out valid %0d, reg_ack %0d)",
               samples, highs[0], highs[1], highs[2], highs[3]);
    else
      $error("X CHECK FAIL: %0d of %0d samples with an unknown control output, %0d stalled handshakes",
             failures, samples, stalls);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $error("X CHECK FAIL: watchdog");
    $finish;
  end

endmodule
