// Sample-clock domain: AFE ports, replica filter, FIR, tap storage in T and their sequencers.
module ec_smp #(
  parameter int FIR_TAPS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        stop_pending,
  output logic        idle,

  // ACCESS MAILBOX
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [13:0] acc_window,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic        acc_error,
  output logic [31:0] acc_rdata,

  // AFE PORTS
  input  logic [9:0]  afe_tx_word,
  input  logic        afe_tx_strobe,
  input  logic [11:0] afe_adc_word,
  input  logic        afe_adc_strobe,
  output logic [9:0]  afe_rep_word,
  output logic        afe_rep_strobe,

  // SAMPLE FIFO
  output logic        fifo_write,
  output logic [15:0] fifo_data,
  input  logic        fifo_full
);

  localparam int WORDS = 4 + FIR_TAPS / 2;   // T words a region uses
  localparam int SWAP_ACCESSES = 2 * WORDS;

  localparam logic [7:0] ADDR_CONFIG  = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h05;
  localparam logic [7:0] ADDR_WINDOW  = 8'h08;
  localparam logic [7:0] ADDR_SAMPLES = 8'h10;
  localparam logic [7:0] ADDR_DROPS   = 8'h11;
  localparam logic [7:0] ADDR_STATE   = 8'h12;

  // CONFIGURATION COPY
  logic        configured_q;
  logic [15:0] config_q;
  logic [2:0]  region_q;
  logic        config_load;

  assign config_load = acc_req && acc_write && acc_addr == ADDR_CONFIG;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured_q <= 1'b0;
      config_q <= '0;
      region_q <= '0;
    end else if (config_load) begin
      configured_q <= 1'b1;
      config_q <= acc_wdata[15:0];
      region_q <= acc_wdata[18:16];
    end
  end

  logic       rep_enable;
  logic       rep_adapt;
  logic [3:0] rep_mu;
  logic [3:0] rep_delay;
  logic       fir_enable;
  logic       fir_adapt;
  logic [3:0] fir_mu;

  assign rep_enable = config_q[0];
  assign rep_adapt = config_q[1];
  assign rep_mu = config_q[5:2];
  assign rep_delay = config_q[9:6];
  assign fir_enable = config_q[10];
  assign fir_adapt = config_q[11];
  assign fir_mu = config_q[15:12];

  // AFE PORT REGISTERS
  logic              accepting;
  logic              tx_load;
  logic              adc_load;
  logic signed [9:0] tx_word_q;
  logic [11:0]       adc_word_q;
  logic              adc_valid_q;

  assign accepting = configured_q && !stop_pending;
  assign tx_load = afe_tx_strobe && accepting;
  assign adc_load = afe_adc_strobe && accepting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_word_q <= '0;
    end else if (tx_load) begin
      tx_word_q <= afe_tx_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_word_q <= '0;
      adc_valid_q <= 1'b0;
    end else begin
      adc_valid_q <= adc_load;
      if (adc_load) begin
        adc_word_q <= afe_adc_word;
      end
    end
  end

  // ADAPTATION GATE
  // An ADC word adapts only if no swap or CLEAR runs at the edge that samples it. The swap and the CLEAR
  // wait until the updates already in flight have landed, so none of them mixes with bank traffic.
  logic swap_running_q;
  logic clear_running_q;
  logic clear_done_q;
  logic adapt_base;
  logic fir_update_pending;
  logic replica_update_pending;
  logic update_pending;

  assign adapt_base = clear_done_q && !clear_running_q && !swap_running_q;
  assign update_pending = fir_update_pending || replica_update_pending;

  // REPLICA FILTER
  logic [127:0] coefficients;
  logic         replica_busy;
  logic         replica_load;
  logic         bank_load;
  logic         clear_start;
  logic [5:0]   read_word_q;
  logic [31:0]  t_read_data;

  ec_replica u_replica (
    .clk            (clk),
    .rst_n          (rst_n),
    .por_n          (por_n),
    .rep_enable     (rep_enable),
    .rep_mu         (rep_mu),
    .rep_delay      (rep_delay),
    .adapt_allowed  (rep_adapt && adapt_base),
    .tx_load        (tx_load),
    .tx_word        (tx_word_q),
    .adc_valid      (adc_valid_q),
    .adc_word       (adc_word_q),
    .clear          (clear_start),
    .load           (replica_load),
    .load_pair      (read_word_q[1:0]),
    .load_data      (t_read_data),
    .coefficients   (coefficients),
    .rep_word       (afe_rep_word),
    .rep_strobe     (afe_rep_strobe),
    .update_pending (replica_update_pending),
    .busy           (replica_busy)
  );

  // FIR
  logic [FIR_TAPS*16-1:0] taps;
  logic                   fir_update;
  logic signed [15:0]     fir_step [4];
  logic [FIR_TAPS-1:0]    fir_signs;
  logic signed [15:0]     sample;
  logic                   sample_valid;
  logic                   sweep_boundary;
  logic                   fir_busy;

  ec_fir #(
    .TAPS (FIR_TAPS)
  ) u_fir (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fir_enable     (fir_enable),
    .fir_mu         (fir_mu),
    .adapt_allowed  (fir_adapt && adapt_base),
    .tx_load        (tx_load),
    .tx_word        (tx_word_q),
    .adc_valid      (adc_valid_q),
    .adc_word       (adc_word_q),
    .taps           (taps),
    .update         (fir_update),
    .step           (fir_step),
    .signs          (fir_signs),
    .sample         (sample),
    .sample_valid   (sample_valid),
    .update_pending (fir_update_pending),
    .sweep_boundary (sweep_boundary),
    .busy           (fir_busy)
  );

  // ADC TO TAP LATENCY
  // The taps take an update at the edge after fir_update, so an adapting ADC word in the port
  // register raises fir_update three cycles later and reaches every tap five stages after its pin.
  // The antecedent also asks for the reset to have stayed released over all three cycles, since a
  // reset in between clears the update, and the domain clock only starts with the release.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n && adc_valid_q && fir_adapt && adapt_base, 3) && $past(rst_n, 2) && $past(rst_n, 1) |-> fir_update);

  // TAP BANK
  logic [4:0] bank_pair;

  assign bank_pair = 5'(read_word_q - 6'd4);

  ec_tap_bank #(
    .TAPS (FIR_TAPS)
  ) u_tap_bank (
    .clk       (clk),
    .por_n     (por_n),
    .scan_en   (scan_en),
    .update    (fir_update),
    .step      (fir_step),
    .signs     (fir_signs),
    .clear     (clear_start),
    .load      (bank_load),
    .load_pair (bank_pair),
    .load_data (t_read_data),
    .taps      (taps)
  );

  // SAMPLE FIFO AND COUNTERS
  // The counters add one edge after the sample, so that the full flag from the FIFO has a whole cycle.
  logic        counted_q;
  logic        dropped_q;
  logic [31:0] samples_q;
  logic [31:0] drops_q;

  assign fifo_write = sample_valid && !fifo_full;
  assign fifo_data = sample;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      counted_q <= 1'b0;
      dropped_q <= 1'b0;
      samples_q <= '0;
      drops_q <= '0;
    end else begin
      counted_q <= sample_valid;
      dropped_q <= sample_valid && fifo_full;
      if (counted_q) begin
        samples_q <= samples_q + 32'd1;
      end
      if (dropped_q) begin
        drops_q <= drops_q + 32'd1;
      end
    end
  end

  // SWAP SEQUENCER
  // Word j of the old region is written and word j of the new region read, one access a cycle. The
  // read data is loaded into the bank two edges after the read is issued. Every register here is
  // reset by power-on only, so a swap that a stop interrupts resumes at the first edge after the
  // restart, and a read whose data was not yet captured finds it still held at the macro output.
  logic       swap_request;
  logic       swap_start;
  logic       swap_issue;
  logic       swap_active_q;
  logic [6:0] swap_step_q;
  logic [6:0] swap_access;
  logic [5:0] swap_word;
  logic [2:0] swap_region_q;
  logic [2:0] bank_region_q;
  logic [7:0] old_base_q;
  logic [7:0] new_base_q;
  logic       swap_read_issued_q;
  logic       swap_read_sampled_q;
  logic       swap_done;
  logic [15:0] swap_count_q;

  assign swap_request = configured_q && region_q != bank_region_q && clear_done_q && !clear_running_q && !swap_running_q;
  assign swap_start = swap_running_q && !swap_active_q && !update_pending && sweep_boundary;
  assign swap_issue = swap_start || (swap_active_q && swap_step_q != 7'(SWAP_ACCESSES));
  assign swap_access = swap_active_q ? swap_step_q : 7'd0;
  assign swap_word = swap_access[6:1];
  assign swap_done = swap_read_sampled_q && read_word_q == 6'(WORDS - 1);

  assign replica_load = swap_read_sampled_q && read_word_q < 6'd4;
  assign bank_load = swap_read_sampled_q && read_word_q >= 6'd4;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      swap_running_q <= 1'b0;
      swap_region_q <= '0;
      bank_region_q <= '0;
      old_base_q <= '0;
      new_base_q <= '0;
      swap_count_q <= '0;
    end else if (swap_request) begin
      swap_running_q <= 1'b1;
      swap_region_q <= region_q;
      old_base_q <= {bank_region_q, 5'b00000} + {4'b0000, bank_region_q, 1'b0};
      new_base_q <= {region_q, 5'b00000} + {4'b0000, region_q, 1'b0};
    end else if (swap_done) begin
      swap_running_q <= 1'b0;
      bank_region_q <= swap_region_q;
      swap_count_q <= swap_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      swap_active_q <= 1'b0;
      swap_step_q <= '0;
    end else begin
      if (swap_start) begin
        swap_active_q <= 1'b1;
      end else if (swap_done) begin
        swap_active_q <= 1'b0;
      end
      if (swap_issue) begin
        swap_step_q <= swap_access + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      swap_read_issued_q <= 1'b0;
      swap_read_sampled_q <= 1'b0;
      read_word_q <= '0;
    end else begin
      swap_read_issued_q <= swap_issue && swap_access[0];
      swap_read_sampled_q <= swap_read_issued_q;
      if (swap_issue && swap_access[0]) begin
        read_word_q <= swap_word;
      end
    end
  end

  // SWAP WRITE DATA
  // Padded to the 64 words that swap_word can name, so that no index passes the end.
  logic [64*32-1:0] bank_words;
  logic [31:0]      bank_word;

  assign bank_words = {{((64 - WORDS) * 32){1'b0}}, taps, coefficients};
  assign bank_word = bank_words[swap_word * 32 +: 32];

  // CLEAR SEQUENCER
  // The bank and the coefficients are zeroed at the start edge, and T one word a cycle after it.
  logic       clear_command;
  logic       clear_issue;
  logic       clear_active_q;
  logic [7:0] clear_address_q;
  logic [7:0] clear_address;

  assign clear_command = acc_req && acc_write && acc_addr == ADDR_COMMAND && acc_wdata[0];
  assign clear_start = clear_running_q && !clear_active_q && !swap_running_q && !update_pending;
  assign clear_issue = clear_start || clear_active_q;
  assign clear_address = clear_active_q ? clear_address_q : 8'd0;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      clear_running_q <= 1'b0;
      clear_done_q <= 1'b0;
      clear_active_q <= 1'b0;
      clear_address_q <= '0;
    end else begin
      if (clear_command) begin
        clear_running_q <= 1'b1;
      end
      if (clear_issue) begin
        clear_active_q <= clear_address != 8'd255;
        clear_address_q <= clear_address + 8'd1;
      end
      if (clear_issue && clear_address == 8'd255) begin
        clear_running_q <= 1'b0;
        clear_done_q <= 1'b1;
      end
    end
  end

  // WINDOW TO T
  logic       window_request;
  logic       window_start;
  logic [1:0] window_q;
  logic       window_write_q;

  assign window_request = acc_req && acc_addr == ADDR_WINDOW;
  assign window_start = window_request && acc_window[13:10] == 4'd8 && acc_window[9:8] == 2'b00 && !swap_running_q && !clear_running_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
      window_write_q <= 1'b0;
    end else begin
      window_q <= {window_q[0], window_start};
      if (window_start) begin
        window_write_q <= acc_write;
      end
    end
  end

  // T ACCESS REGISTERS
  // Swap, CLEAR and window never overlap: a window is refused while either of the others runs.
  logic        t_enable_q;
  logic        t_write_q;
  logic [7:0]  t_address_q;
  logic [31:0] t_write_data_q;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      t_enable_q <= 1'b0;
      t_write_q <= 1'b0;
      t_address_q <= '0;
      t_write_data_q <= '0;
    end else if (swap_issue) begin
      t_enable_q <= 1'b1;
      t_write_q <= !swap_access[0];
      t_address_q <= (swap_access[0] ? new_base_q : old_base_q) + {2'b00, swap_word};
      t_write_data_q <= bank_word;
    end else if (clear_issue) begin
      t_enable_q <= 1'b1;
      t_write_q <= 1'b1;
      t_address_q <= clear_address;
      t_write_data_q <= '0;
    end else if (window_start) begin
      t_enable_q <= 1'b1;
      t_write_q <= acc_write;
      t_address_q <= acc_window[7:0];
      t_write_data_q <= acc_wdata;
    end else begin
      t_enable_q <= 1'b0;
    end
  end

  ec_sram_taps u_taps (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (t_enable_q),
    .write      (t_write_q),
    .address    (t_address_q),
    .write_data (t_write_data_q),
    .read_data  (t_read_data)
  );

  // ACCESS RESPONSE
  logic        refused;
  logic [31:0] read_value;
  logic [31:0] state_value;

  assign state_value = {swap_count_q, 10'd0, clear_done_q, clear_running_q, swap_running_q, bank_region_q};

  always_comb begin
    refused = 1'b1;
    read_value = '0;
    case (acc_addr)
      ADDR_CONFIG: begin
        refused = !acc_write;
      end
      ADDR_COMMAND: begin
        refused = !acc_write;
      end
      ADDR_SAMPLES: begin
        refused = acc_write;
        read_value = samples_q;
      end
      ADDR_DROPS: begin
        refused = acc_write;
        read_value = drops_q;
      end
      ADDR_STATE: begin
        refused = acc_write;
        read_value = state_value;
      end
      default: begin
        refused = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      acc_rdata <= '0;
    end else if (window_q[1]) begin
      acc_done <= 1'b1;
      acc_error <= 1'b0;
      acc_rdata <= window_write_q ? 32'd0 : t_read_data;
    end else if (acc_req && !window_start) begin
      acc_done <= 1'b1;
      acc_error <= refused;
      acc_rdata <= refused ? 32'd0 : read_value;
    end else begin
      acc_done <= 1'b0;
    end
  end

  // IDLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(fir_busy || replica_busy);
    end
  end

endmodule
