// Baseband domain: bin and tone ports, tone canceller, weight and tone memories, CLEAR and windows.
module ec_bb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        test_mode,
  input  logic        stop_pending,
  output logic        idle,

  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [13:0] acc_window,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic        acc_error,
  output logic [31:0] acc_rdata,

  input  logic [15:0] bb_bin_in_re,
  input  logic [15:0] bb_bin_in_im,
  input  logic        bb_bin_in_last,
  input  logic        bb_bin_in_valid,
  output logic        bb_bin_in_ready,

  output logic [15:0] bb_bin_out_re,
  output logic [15:0] bb_bin_out_im,
  output logic        bb_bin_out_last,
  output logic        bb_bin_out_valid,
  input  logic        bb_bin_out_ready,

  input  logic [7:0]  bb_tone_data,
  input  logic        bb_tone_last,
  input  logic        bb_tone_valid,
  output logic        bb_tone_ready,

  output logic        fifo_read_enable,
  input  logic        ready               // sequencer ready, synchronized
);

  localparam logic [7:0] ADDR_BB_CFG = 8'h02;
  localparam logic [7:0] ADDR_CMD = 8'h05;
  localparam logic [7:0] ADDR_WIN_DATA = 8'h08;
  localparam logic [7:0] ADDR_BB_SHORT = 8'h18;
  localparam logic [7:0] ADDR_BB_LONG = 8'h19;
  localparam logic [7:0] ADDR_BB_TX_BAD = 8'h1a;
  localparam logic [7:0] ADDR_BB_STATE = 8'h1b;
  localparam logic [7:0] ADDR_BB_BINS = 8'h1c;
  localparam logic [8:0] LAST_TONE = 9'd410;
  localparam logic [8:0] PAST_LAST_TONE = 9'd411;

  // SLOT PHASE
  // Slot A (phase low) reads W and X for a bin, slot B writes W back and writes a tone into X.
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  logic slot_a;
  logic slot_b;

  assign slot_a = !phase;
  assign slot_b = phase;

  // CONFIGURATION
  logic       configured;
  logic       tone_enable;
  logic       tone_adapt;
  logic [3:0] tone_mu;
  logic [1:0] symbol_delay;
  logic [2:0] region_next;          // region delivered for the next receive symbol
  logic       config_load;

  assign config_load = acc_req && acc_write && acc_addr == ADDR_BB_CFG;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
      tone_enable <= 1'b0;
      tone_adapt <= 1'b0;
      tone_mu <= '0;
      symbol_delay <= '0;
      region_next <= '0;
    end else if (config_load) begin
      configured <= 1'b1;
      tone_enable <= acc_wdata[0];
      tone_adapt <= acc_wdata[1];
      tone_mu <= acc_wdata[5:2];
      symbol_delay <= acc_wdata[7:6];
      region_next <= acc_wdata[18:16];
    end
  end

  // Ports open only once the sequencer reports the domain ready, so no transfer is seen
  // before pwr_bb_stopped falls.
  logic ports_open;

  assign ports_open = configured && ready && !stop_pending;
  assign fifo_read_enable = ports_open;

  // W CLEAR
  // The sequencer and its done flag are cleared by power-on only, so a CLEAR cut by a stop resumes.
  logic       clear_running;
  logic       clear_done;
  logic [8:0] clear_address;
  logic       clear_start;

  assign clear_start = acc_req && acc_write && acc_addr == ADDR_CMD && acc_wdata[0];

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      clear_running <= 1'b0;
      clear_done <= 1'b0;
      clear_address <= '0;
    end else if (clear_running) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clear_running <= 1'b0;
        clear_done <= 1'b1;
      end
    end else if (clear_start) begin
      clear_running <= 1'b1;
    end
  end

  // TRANSMIT TONE PORT
  logic       tone_ready;
  logic       tone_transfer;
  logic       tone_pending;
  logic [7:0] tone_data;
  logic       tone_last;

  assign tone_transfer = bb_tone_valid && tone_ready;

  // Tones are taken in slot A and written in the following slot B, so the port register is always free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_ready <= 1'b0;
      tone_pending <= 1'b0;
      tone_data <= '0;
      tone_last <= 1'b0;
    end else begin
      tone_ready <= ports_open && slot_b;
      tone_pending <= tone_transfer;
      if (tone_transfer) begin
        tone_data <= bb_tone_data;
        tone_last <= bb_tone_last;
      end
    end
  end

  // TRANSMIT SYMBOLS
  logic [8:0] transmit_tone;
  logic [1:0] transmit_symbol;
  logic [3:0] slot_valid;
  logic       tone_write;
  logic       transmit_bad;

  assign tone_write = tone_pending && transmit_tone != PAST_LAST_TONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transmit_tone <= '0;
      transmit_symbol <= '0;
      slot_valid <= '0;
      transmit_bad <= 1'b0;
    end else begin
      transmit_bad <= tone_pending && tone_last && transmit_tone != LAST_TONE;
      if (tone_pending) begin
        if (transmit_tone == '0)
          slot_valid[transmit_symbol] <= 1'b0;
        if (tone_last) begin
          slot_valid[transmit_symbol] <= transmit_tone == LAST_TONE;
          transmit_symbol <= transmit_symbol + 2'd1;
          transmit_tone <= '0;
        end else if (transmit_tone != PAST_LAST_TONE) begin
          transmit_tone <= transmit_tone + 9'd1;
        end
      end
    end
  end

  // RECEIVE BIN PORT
  logic        bin_ready;
  logic        bin_transfer;
  logic        bin_pending;
  logic [15:0] bin_re;
  logic [15:0] bin_im;
  logic        bin_last;

  assign bin_transfer = bb_bin_in_valid && bin_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_re <= '0;
      bin_im <= '0;
      bin_last <= 1'b0;
    end else if (bin_transfer) begin
      bin_re <= bb_bin_in_re;
      bin_im <= bb_bin_in_im;
      bin_last <= bb_bin_in_last;
    end
  end

  // ISSUE
  // A bin issues only when the output queue can take every bin in flight, so the pipeline
  // never stalls.
  logic       issue;
  logic       issue_active;
  logic       issue_adapt;
  logic       hazard;
  logic [1:0] bins_in_flight;
  logic       pipeline_empty;
  logic [5:0] weight_busy;
  logic       out_head_valid;
  logic [1:0] out_skid_count;
  logic [2:0] bins_held;

  assign bins_held = {2'b0, out_head_valid} + {1'b0, out_skid_count} + {1'b0, bins_in_flight};
  assign issue = slot_a && bin_pending && bins_held < 3'd3 && !hazard;

  // bb_bin_in_ready is raised for slot B only, when the port register is free by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_ready <= 1'b0;
      bin_pending <= 1'b0;
    end else begin
      bin_ready <= ports_open && slot_a && (!bin_pending || issue);
      if (bin_transfer)
        bin_pending <= 1'b1;
      else if (issue)
        bin_pending <= 1'b0;
    end
  end

  // RECEIVE SYMBOLS
  // Region and slot are latched as the first bin of a symbol issues, and that bin uses them directly.
  logic [8:0] receive_tone;
  logic [1:0] receive_symbol;
  logic [2:0] region_current;
  logic [1:0] slot_current;
  logic       slot_current_valid;
  logic       first_bin;
  logic [1:0] slot_first;
  logic [2:0] issue_region;
  logic [1:0] issue_slot;
  logic       issue_slot_valid;
  logic       receive_short;
  logic       receive_long;

  assign first_bin = receive_tone == '0;
  assign slot_first = receive_symbol - symbol_delay;
  assign issue_region = first_bin ? region_next : region_current;
  assign issue_slot = first_bin ? slot_first : slot_current;
  assign issue_slot_valid = first_bin ? slot_valid[slot_first] : slot_current_valid;
  assign issue_active = tone_enable && receive_tone != PAST_LAST_TONE && issue_slot_valid && !clear_running;
  assign issue_adapt = issue_active && tone_adapt && clear_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_tone <= '0;
      receive_symbol <= '0;
      region_current <= '0;
      slot_current <= '0;
      slot_current_valid <= 1'b0;
      receive_short <= 1'b0;
      receive_long <= 1'b0;
    end else begin
      receive_short <= issue && bin_last && receive_tone < LAST_TONE;
      receive_long <= issue && bin_last && receive_tone == PAST_LAST_TONE;
      if (issue) begin
        if (first_bin) begin
          region_current <= region_next;
          slot_current <= slot_first;
          slot_current_valid <= slot_valid[slot_first];
        end
        if (bin_last) begin
          receive_symbol <= receive_symbol + 2'd1;
          receive_tone <= '0;
        end else if (receive_tone != PAST_LAST_TONE) begin
          receive_tone <= receive_tone + 9'd1;
        end
      end
    end
  end

  // CANCELLER
  logic [5:0][31:0] weight_read_data;
  logic [1:0][7:0]  tone_read_data;
  logic             out_valid;
  logic [15:0]      out_re;
  logic [15:0]      out_im;
  logic             out_last;
  logic             writeback_valid;
  logic [2:0]       writeback_region;
  logic [8:0]       writeback_tone;
  logic [31:0]      writeback_data;

  ec_tone u_tone (
    .clk              (clk),
    .rst_n            (rst_n),
    .tone_mu          (tone_mu),
    .issue            (issue),
    .bin_re           (bin_re),
    .bin_im           (bin_im),
    .bin_last         (bin_last),
    .bin_tone         (receive_tone),
    .bin_region       (issue_region),
    .bin_tone_macro   (issue_slot[1]),
    .bin_active       (issue_active),
    .bin_adapt        (issue_adapt),
    .weight_read_data (weight_read_data),
    .tone_read_data   (tone_read_data),
    .hazard           (hazard),
    .bins_in_flight   (bins_in_flight),
    .empty            (pipeline_empty),
    .weight_busy      (weight_busy),
    .out_valid        (out_valid),
    .out_re           (out_re),
    .out_im           (out_im),
    .out_last         (out_last),
    .writeback_valid  (writeback_valid),
    .writeback_region (writeback_region),
    .writeback_tone   (writeback_tone),
    .writeback_data   (writeback_data)
  );

  // OUTPUT BIN PORT
  // The port register is the head of a three-entry queue, which holds every bin in flight
  // when bb_bin_out_ready is low.
  logic        out_transfer;
  logic        out_head_load;
  logic [32:0] out_word;
  logic [32:0] out_skid [2];

  assign out_transfer = out_head_valid && bb_bin_out_ready;
  assign out_head_load = !out_head_valid || bb_bin_out_ready;
  assign out_word = {out_last, out_re, out_im};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_head_valid <= 1'b0;
      bb_bin_out_re <= '0;
      bb_bin_out_im <= '0;
      bb_bin_out_last <= 1'b0;
      out_skid_count <= '0;
      out_skid[0] <= '0;
      out_skid[1] <= '0;
    end else if (out_head_load) begin
      out_head_valid <= out_skid_count != '0 || out_valid;
      if (out_skid_count != '0)
        {bb_bin_out_last, bb_bin_out_re, bb_bin_out_im} <= out_skid[0];
      else if (out_valid)
        {bb_bin_out_last, bb_bin_out_re, bb_bin_out_im} <= out_word;
      if (out_skid_count == 2'd2)
        out_skid[0] <= out_skid[1];
      else if (out_skid_count == 2'd1 && out_valid)
        out_skid[0] <= out_word;
      if (out_skid_count != '0 && !out_valid)
        out_skid_count <= out_skid_count - 2'd1;
    end else if (out_valid) begin
      out_skid[out_skid_count[0]] <= out_word;
      out_skid_count <= out_skid_count + 2'd1;
    end
  end

  assign bb_bin_out_valid = out_head_valid;
  assign bb_bin_in_ready = bin_ready;
  assign bb_tone_ready = tone_ready;

  // IDLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= !bin_ready && !tone_ready && !bin_pending && !tone_pending && pipeline_empty
           && !out_head_valid && out_skid_count == '0;
  end

  // WINDOW
  // W windows use slot B once no write-back to the macro is in flight, X windows use slot A,
  // which no bin needs while TONE_EN is clear.
  logic [3:0] window_macro;
  logic [9:0] window_word;
  logic       window_weight;
  logic       window_tone;
  logic       window_refused;
  logic       window_pending;
  logic       window_weight_go;
  logic       window_tone_go;
  logic       window_go;
  logic       window_read;
  logic [3:0] window_read_macro;

  assign window_macro = acc_window[13:10];
  assign window_word = acc_window[9:0];
  assign window_weight = window_macro < 4'd6;
  assign window_tone = window_macro == 4'd6 || window_macro == 4'd7;

  // Once the first bin of a symbol is taken the symbol counts as current, though its region is
  // latched only as the bin issues.
  logic [2:0] region_port;

  assign region_port = first_bin && bin_pending ? region_next : region_current;

  always_comb begin
    if (window_weight)
      window_refused = clear_running || window_word[9]
                    || (tone_enable && tone_adapt && clear_done
                        && (window_macro[2:0] == region_port || window_macro[2:0] == region_next));
    else if (window_tone)
      window_refused = tone_enable;
    else
      window_refused = 1'b1;
  end

  logic window_macro_busy;

  always_comb begin
    window_macro_busy = 1'b0;
    for (int macro = 0; macro < 6; macro++) begin
      if (window_macro == 4'(macro))
        window_macro_busy = weight_busy[macro];
    end
  end

  assign window_weight_go = window_pending && window_weight && slot_b && !window_macro_busy;
  assign window_tone_go = window_pending && window_tone && slot_a;
  assign window_go = window_weight_go || window_tone_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_read <= 1'b0;
      window_read_macro <= '0;
    end else begin
      if (acc_req && acc_addr == ADDR_WIN_DATA && !window_refused)
        window_pending <= 1'b1;
      else if (window_go)
        window_pending <= 1'b0;
      window_read <= window_go && !acc_write;
      if (window_go)
        window_read_macro <= window_macro;
    end
  end

  // WEIGHT MEMORIES
  logic [5:0]       weight_enable;
  logic [5:0]       weight_write;
  logic [5:0][8:0]  weight_address;
  logic [5:0][31:0] weight_write_data;

  always_comb begin
    for (int macro = 0; macro < 6; macro++) begin
      logic read_bin;
      logic write_back;
      logic window_access;
      read_bin = issue && issue_active && issue_region == 3'(macro);
      write_back = writeback_valid && writeback_region == 3'(macro);
      window_access = window_weight_go && window_macro == 4'(macro);
      weight_enable[macro] = clear_running || read_bin || write_back || window_access;
      weight_write[macro] = clear_running || write_back || (window_access && acc_write);
      if (clear_running)
        weight_address[macro] = clear_address;
      else if (slot_a)
        weight_address[macro] = receive_tone;
      else if (write_back)
        weight_address[macro] = writeback_tone;
      else
        weight_address[macro] = window_word[8:0];
      if (clear_running)
        weight_write_data[macro] = '0;
      else if (write_back)
        weight_write_data[macro] = writeback_data;
      else
        weight_write_data[macro] = acc_wdata;
    end
  end

  for (genvar macro = 0; macro < 6; macro++) begin : g_weights
    ec_sram_weights u_weights (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (weight_enable[macro]),
      .write      (weight_write[macro]),
      .address    (weight_address[macro]),
      .write_data (weight_write_data[macro]),
      .read_data  (weight_read_data[macro])
    );
  end

  // TONE MEMORIES
  logic [1:0] tone_enable_macro;
  logic [1:0] tone_write_macro;
  logic [9:0] tone_memory_address;
  logic [7:0] tone_write_data;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      logic read_bin;
      logic write_tone;
      logic window_access;
      read_bin = issue && issue_active && issue_slot[1] == 1'(macro);
      write_tone = slot_b && tone_write && transmit_symbol[1] == 1'(macro);
      window_access = window_tone_go && window_macro[0] == 1'(macro);
      tone_enable_macro[macro] = read_bin || write_tone || window_access;
      tone_write_macro[macro] = write_tone || (window_access && acc_write);
    end
  end

  assign tone_memory_address = slot_b ? {transmit_symbol[0], transmit_tone} : window_tone_go ? window_word
                             : {issue_slot[0], receive_tone};
  assign tone_write_data = slot_b ? tone_data : acc_wdata[7:0];

  for (genvar macro = 0; macro < 2; macro++) begin : g_tones
    ec_sram_tones u_tones (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (tone_enable_macro[macro]),
      .write      (tone_write_macro[macro]),
      .address    (tone_memory_address),
      .write_data (tone_write_data),
      .read_data  (tone_read_data[macro])
    );
  end

  // COUNTERS
  logic [31:0] short_count;
  logic [31:0] long_count;
  logic [31:0] transmit_bad_count;
  logic [31:0] bin_count;
  logic        bin_delivered;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      short_count <= '0;
      long_count <= '0;
      transmit_bad_count <= '0;
      bin_count <= '0;
      bin_delivered <= 1'b0;
    end else begin
      bin_delivered <= out_transfer;
      if (receive_short)
        short_count <= short_count + 32'd1;
      if (receive_long)
        long_count <= long_count + 32'd1;
      if (transmit_bad)
        transmit_bad_count <= transmit_bad_count + 32'd1;
      if (bin_delivered)
        bin_count <= bin_count + 32'd1;
    end
  end

  // ACCESS RESPONSE
  logic [31:0] state_word;
  logic [31:0] window_read_word;

  assign state_word = {16'b0, transmit_symbol, receive_symbol, slot_valid, 3'b0, clear_done, clear_running,
                       region_current};
  always_comb begin
    window_read_word = '0;
    for (int macro = 0; macro < 6; macro++) begin
      if (window_read_macro == 4'(macro))
        window_read_word = weight_read_data[macro];
    end
    for (int macro = 0; macro < 2; macro++) begin
      if (window_read_macro == 4'(6 + macro))
        window_read_word = {24'b0, tone_read_data[macro]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_done <= 1'b0;
      if (window_read) begin
        acc_done <= 1'b1;
        acc_error <= 1'b0;
        acc_rdata <= window_read_word;
      end else if (window_go && acc_write) begin
        acc_done <= 1'b1;
        acc_error <= 1'b0;
        acc_rdata <= '0;
      end else if (acc_req) begin
        acc_error <= 1'b0;
        acc_rdata <= '0;
        case (acc_addr)
          ADDR_BB_CFG,
          ADDR_CMD: begin
            acc_done <= 1'b1;
            acc_error <= !acc_write;
          end
          ADDR_WIN_DATA: begin
            acc_done <= window_refused;
            acc_error <= window_refused;
          end
          ADDR_BB_SHORT: begin
            acc_done <= 1'b1;
            acc_error <= acc_write;
            acc_rdata <= acc_write ? '0 : short_count;
          end
          ADDR_BB_LONG: begin
            acc_done <= 1'b1;
            acc_error <= acc_write;
            acc_rdata <= acc_write ? '0 : long_count;
          end
          ADDR_BB_TX_BAD: begin
            acc_done <= 1'b1;
            acc_error <= acc_write;
            acc_rdata <= acc_write ? '0 : transmit_bad_count;
          end
          ADDR_BB_STATE: begin
            acc_done <= 1'b1;
            acc_error <= acc_write;
            acc_rdata <= acc_write ? '0 : state_word;
          end
          ADDR_BB_BINS: begin
            acc_done <= 1'b1;
            acc_error <= acc_write;
            acc_rdata <= acc_write ? '0 : bin_count;
          end
          default: begin
            acc_done <= 1'b1;
            acc_error <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
