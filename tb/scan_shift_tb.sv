// Shift test of the eight scan chains of the stitched netlist.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 2048;

  // PORTS
  logic        clk_scan = 0;
  logic        test_mode = 1;
  logic        scan_en = 1;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic        rst_n = 1;

  fordyce_ec dut (
    .clk_smp          (1'b0),
    .afe_tx_word      (10'd0),
    .afe_tx_strobe    (1'b0),
    .afe_adc_word     (12'd0),
    .afe_adc_strobe   (1'b0),
    .afe_rep_word     (),
    .afe_rep_strobe   (),
    .clk_bb           (1'b0),
    .bb_smp_data      (),
    .bb_smp_valid     (),
    .bb_smp_ready     (1'b0),
    .bb_bin_in_re     (16'd0),
    .bb_bin_in_im     (16'd0),
    .bb_bin_in_last   (1'b0),
    .bb_bin_in_valid  (1'b0),
    .bb_bin_in_ready  (),
    .bb_bin_out_re    (),
    .bb_bin_out_im    (),
    .bb_bin_out_last  (),
    .bb_bin_out_valid (),
    .bb_bin_out_ready (1'b0),
    .bb_tone_data     (8'd0),
    .bb_tone_last     (1'b0),
    .bb_tone_valid    (1'b0),
    .bb_tone_ready    (),
    .clk_aon          (1'b0),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (8'd0),
    .reg_wdata        (32'd0),
    .reg_ack          (),
    .reg_error        (),
    .reg_rdata        (),
    .pwr_smp_stop_req (1'b0),
    .pwr_bb_stop_req  (1'b0),
    .pwr_smp_clk_good (1'b1),
    .pwr_bb_clk_good  (1'b1),
    .pwr_smp_stopped  (),
    .pwr_bb_stopped   (),
    .rst_n            (rst_n),
    .mains_zc         (1'b0),
    .clk_scan         (clk_scan),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH * 2 + 16];
  int failures = 0;

  task automatic report(input int chain, input string message);
    failures++;
    if (failures <= 20) $display("SCAN FAIL chain %0d: %s", chain, message);
  endtask

  initial begin
    int cycles;
    int longest;
    int seed;

    // CHAIN LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("SCAN FAIL: no valid +length%0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = 2 * longest + 16;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Random bits, with a run of ones and a run of zeros at the start of each pattern.
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = (cycle < 8) ? 1'b1 : (cycle < 16) ? 1'b0 : 1'($urandom);

    // SHIFT
    // Inputs change at the falling edge, and after rising edge k the last element holds the bit
    // that entered at edge k - length + 1, so bit 0 must first appear after edge length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #20 clk_scan = 1;
      #20 clk_scan = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int edges;
        edges = cycle + 1;
        if (edges == length[chain] - 1 && scan_out[chain] !== 1'bx)
          report(chain, $sformatf("scan_out is %b after %0d edges, before the first bit can arrive", scan_out[chain], edges));
        if (edges >= length[chain] && scan_out[chain] !== pattern[chain][edges - length[chain]])
          report(chain, $sformatf("after %0d edges scan_out is %b, bit %0d of the pattern is %b", edges,
                                  scan_out[chain], edges - length[chain], pattern[chain][edges - length[chain]]));
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: 8 chains, lengths %0d %0d %0d %0d %0d %0d %0d %0d, %0d shift cycles", length[0], length[1],
               length[2], length[3], length[4], length[5], length[6], length[7], cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
