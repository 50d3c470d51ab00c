// Three-stage echo canceller of a power-line modem with stoppable sample and baseband domains.
module fordyce_ec #(
  parameter int FIR_TAPS = 60
) (
  // AFE
  input  logic        clk_smp,
  input  logic [9:0]  afe_tx_word,
  input  logic        afe_tx_strobe,
  input  logic [11:0] afe_adc_word,
  input  logic        afe_adc_strobe,
  output logic [9:0]  afe_rep_word,
  output logic        afe_rep_strobe,

  // BASEBAND
  input  logic        clk_bb,
  output logic [15:0] bb_smp_data,
  output logic        bb_smp_valid,
  input  logic        bb_smp_ready,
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

  // REGISTER PORT
  input  logic        clk_aon,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // POWER HANDSHAKES
  input  logic        pwr_smp_stop_req,
  input  logic        pwr_bb_stop_req,
  input  logic        pwr_smp_clk_good,
  input  logic        pwr_bb_clk_good,
  output logic        pwr_smp_stopped,
  output logic        pwr_bb_stopped,

  // RESET AND MAINS
  input  logic        rst_n,
  input  logic        mains_zc,

  // TEST
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int REQ_WIDTH = 55;
  localparam int RSP_WIDTH = 33;

  logic                       clk_aon_root;
  logic                       clk_smp_root;
  logic                       clk_bb_root;
  logic                       clk_smp_gated;
  logic                       clk_bb_gated;

  logic                       aon_rst_n;
  logic                       smp_por_n;
  logic                       smp_rst_n;
  logic                       bb_por_n;
  logic                       bb_rst_n;
  logic                       smp_reset_request_n;
  logic                       bb_reset_request_n;

  logic [1:0]                 gate_enable;
  logic [1:0]                 stop_pending;
  logic [1:0]                 reset_release;
  logic [1:0]                 domain_idle;
  logic [1:0]                 domain_running;
  logic [1:0]                 domain_ready;
  logic [1:0]                 ready_flag;
  logic [1:0]                 domain_stopped;
  logic [1:0]                 load_request;
  logic [1:0]                 load_done;
  logic                       smp_gate_enable;
  logic                       bb_gate_enable;
  logic                       smp_stop_pending;
  logic                       bb_stop_pending;
  logic                       smp_idle;
  logic                       bb_idle;

  logic [1:0]                 mailbox_send;
  logic [1:0][REQ_WIDTH-1:0]  mailbox_request;
  logic [1:0]                 mailbox_busy;
  logic [1:0]                 mailbox_done;
  logic [1:0][RSP_WIDTH-1:0]  mailbox_response;
  logic                       smp_acc_req;
  logic [REQ_WIDTH-1:0]       smp_acc_request;
  logic                       smp_acc_done;
  logic                       smp_acc_error;
  logic [31:0]                smp_acc_rdata;
  logic                       bb_acc_req;
  logic [REQ_WIDTH-1:0]       bb_acc_request;
  logic                       bb_acc_done;
  logic                       bb_acc_error;
  logic [31:0]                bb_acc_rdata;

  logic                       fifo_write;
  logic [15:0]                fifo_data;
  logic                       fifo_full;
  logic                       fifo_read_enable;

  logic [2:0]                 region;
  logic                       region_change;
  logic [17:0]                region_length;
  logic [2:0]                 force_region;
  logic                       force_enable;

  // CLOCK ROOTS
  ec_clock_mux u_aon_clock_mux (
    .clk_func (clk_aon),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk_out  (clk_aon_root)
  );

  ec_clock_mux u_smp_clock_mux (
    .clk_func (clk_smp),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk_out  (clk_smp_root)
  );

  ec_clock_mux u_bb_clock_mux (
    .clk_func (clk_bb),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk_out  (clk_bb_root)
  );

  // ROOT GATES
  // Each gate enable is synchronized on the ungated root and cleared by power-on only, so the
  // domain reset can never reach the gate latch.
  ec_sync u_smp_gate_sync (
    .clk   (clk_smp_root),
    .rst_n (smp_por_n),
    .d     (gate_enable[0]),
    .q     (smp_gate_enable)
  );

  ec_clock_gate u_smp_root_gate (
    .clk         (clk_smp_root),
    .enable      (smp_gate_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_smp_gated)
  );

  ec_sync u_bb_gate_sync (
    .clk   (clk_bb_root),
    .rst_n (bb_por_n),
    .d     (gate_enable[1]),
    .q     (bb_gate_enable)
  );

  ec_clock_gate u_bb_root_gate (
    .clk         (clk_bb_root),
    .enable      (bb_gate_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_bb_gated)
  );

  // RESETS
  ec_reset_sync u_aon_reset_sync (
    .clk        (clk_aon_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (aon_rst_n)
  );

  ec_reset_sync u_smp_por_sync (
    .clk        (clk_smp_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (smp_por_n)
  );

  ec_reset_sync u_bb_por_sync (
    .clk        (clk_bb_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (bb_por_n)
  );

  // The domain reset synchronizers run on the gated clock, so release comes three domain cycles
  // after the gate opens.
  assign smp_reset_request_n = rst_n && reset_release[0];
  assign bb_reset_request_n = rst_n && reset_release[1];

  ec_reset_sync u_smp_reset_sync (
    .clk        (clk_smp_gated),
    .rst_n      (smp_reset_request_n),
    .test_mode  (test_mode),
    .rst_sync_n (smp_rst_n)
  );

  ec_reset_sync u_bb_reset_sync (
    .clk        (clk_bb_gated),
    .rst_n      (bb_reset_request_n),
    .test_mode  (test_mode),
    .rst_sync_n (bb_rst_n)
  );

  // SEQUENCER CROSSINGS
  ec_sync u_smp_stop_sync (
    .clk   (clk_smp_root),
    .rst_n (smp_por_n),
    .d     (stop_pending[0]),
    .q     (smp_stop_pending)
  );

  ec_sync u_bb_stop_sync (
    .clk   (clk_bb_root),
    .rst_n (bb_por_n),
    .d     (stop_pending[1]),
    .q     (bb_stop_pending)
  );

  ec_sync #(.WIDTH(2)) u_idle_sync (
    .clk   (clk_aon_root),
    .rst_n (aon_rst_n),
    .d     ({bb_idle, smp_idle}),
    .q     (domain_idle)
  );

  ec_sync #(.WIDTH(2)) u_running_sync (
    .clk   (clk_aon_root),
    .rst_n (aon_rst_n),
    .d     ({bb_rst_n, smp_rst_n}),
    .q     (domain_running)
  );

  ec_seq u_seq (
    .clk            (clk_aon_root),
    .rst_n          (aon_rst_n),
    .test_mode      (test_mode),
    .stop_req       ({pwr_bb_stop_req, pwr_smp_stop_req}),
    .clk_good       ({pwr_bb_clk_good, pwr_smp_clk_good}),
    .stopped        (domain_stopped),
    .gate_enable    (gate_enable),
    .stop_pending   (stop_pending),
    .reset_release  (reset_release),
    .domain_idle    (domain_idle),
    .domain_running (domain_running),
    .ready          (domain_ready),
    .ready_flag     (ready_flag),
    .load_request   (load_request),
    .load_done      (load_done),
    .mailbox_busy   (mailbox_busy)
  );

  assign pwr_smp_stopped = domain_stopped[0];
  assign pwr_bb_stopped = domain_stopped[1];

  // MAINS REGION
  ec_mains u_mains (
    .clk           (clk_aon_root),
    .rst_n         (aon_rst_n),
    .mains_zc      (mains_zc),
    .region_length (region_length),
    .force_region  (force_region),
    .force_enable  (force_enable),
    .region        (region),
    .region_change (region_change)
  );

  // REGISTER PORT
  ec_regs #(
    .FIR_TAPS (FIR_TAPS)
  ) u_regs (
    .clk            (clk_aon_root),
    .rst_n          (aon_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .region         (region),
    .region_change  (region_change),
    .region_length  (region_length),
    .force_region   (force_region),
    .force_enable   (force_enable),
    .domain_ready   (domain_ready),
    .domain_stopped (domain_stopped),
    .load_request   (load_request),
    .load_done      (load_done),
    .send           (mailbox_send),
    .request        (mailbox_request),
    .busy           (mailbox_busy),
    .done           (mailbox_done),
    .response       (mailbox_response)
  );

  // MAILBOXES
  ec_mailbox #(
    .REQ_WIDTH (REQ_WIDTH),
    .RSP_WIDTH (RSP_WIDTH)
  ) u_smp_mailbox (
    .aon_clk         (clk_aon_root),
    .aon_rst_n       (aon_rst_n),
    .send            (mailbox_send[0]),
    .request         (mailbox_request[0]),
    .busy            (mailbox_busy[0]),
    .done            (mailbox_done[0]),
    .response        (mailbox_response[0]),
    .domain_clk      (clk_smp_gated),
    .domain_rst_n    (smp_por_n),
    .domain_req      (smp_acc_req),
    .domain_request  (smp_acc_request),
    .domain_done     (smp_acc_done),
    .domain_response ({smp_acc_error, smp_acc_rdata})
  );

  ec_mailbox #(
    .REQ_WIDTH (REQ_WIDTH),
    .RSP_WIDTH (RSP_WIDTH)
  ) u_bb_mailbox (
    .aon_clk         (clk_aon_root),
    .aon_rst_n       (aon_rst_n),
    .send            (mailbox_send[1]),
    .request         (mailbox_request[1]),
    .busy            (mailbox_busy[1]),
    .done            (mailbox_done[1]),
    .response        (mailbox_response[1]),
    .domain_clk      (clk_bb_gated),
    .domain_rst_n    (bb_por_n),
    .domain_req      (bb_acc_req),
    .domain_request  (bb_acc_request),
    .domain_done     (bb_acc_done),
    .domain_response ({bb_acc_error, bb_acc_rdata})
  );

  // SAMPLE DOMAIN
  ec_smp #(
    .FIR_TAPS (FIR_TAPS)
  ) u_smp (
    .clk            (clk_smp_gated),
    .rst_n          (smp_rst_n),
    .por_n          (smp_por_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .stop_pending   (smp_stop_pending),
    .idle           (smp_idle),
    .acc_req        (smp_acc_req),
    .acc_write      (smp_acc_request[54]),
    .acc_addr       (smp_acc_request[53:46]),
    .acc_window     (smp_acc_request[45:32]),
    .acc_wdata      (smp_acc_request[31:0]),
    .acc_done       (smp_acc_done),
    .acc_error      (smp_acc_error),
    .acc_rdata      (smp_acc_rdata),
    .afe_tx_word    (afe_tx_word),
    .afe_tx_strobe  (afe_tx_strobe),
    .afe_adc_word   (afe_adc_word),
    .afe_adc_strobe (afe_adc_strobe),
    .afe_rep_word   (afe_rep_word),
    .afe_rep_strobe (afe_rep_strobe),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .fifo_full      (fifo_full)
  );

  // SAMPLE FIFO
  ec_sample_fifo u_fifo (
    .write_clk   (clk_smp_gated),
    .write_rst_n (smp_por_n),
    .write       (fifo_write),
    .write_data  (fifo_data),
    .full        (fifo_full),
    .read_clk    (clk_bb_gated),
    .read_por_n  (bb_por_n),
    .read_rst_n  (bb_rst_n),
    .read_enable (fifo_read_enable),
    .read_ready  (bb_smp_ready),
    .read_valid  (bb_smp_valid),
    .read_data   (bb_smp_data)
  );

  // BASEBAND DOMAIN
  // The sequencer's ready flag opens the bb ports, so that no handshake completes before
  // pwr_bb_stopped falls. Its synchronizer is cleared by the domain reset, and the stop request
  // closes the ports through the stop synchronizer.
  logic bb_ready;

  ec_sync u_bb_ready_sync (
    .clk   (clk_bb_gated),
    .rst_n (bb_rst_n),
    .d     (ready_flag[1]),
    .q     (bb_ready)
  );

  ec_bb u_bb (
    .clk              (clk_bb_gated),
    .rst_n            (bb_rst_n),
    .por_n            (bb_por_n),
    .test_mode        (test_mode),
    .stop_pending     (bb_stop_pending),
    .idle             (bb_idle),
    .acc_req          (bb_acc_req),
    .acc_write        (bb_acc_request[54]),
    .acc_addr         (bb_acc_request[53:46]),
    .acc_window       (bb_acc_request[45:32]),
    .acc_wdata        (bb_acc_request[31:0]),
    .acc_done         (bb_acc_done),
    .acc_error        (bb_acc_error),
    .acc_rdata        (bb_acc_rdata),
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
    .fifo_read_enable (fifo_read_enable),
    .ready            (bb_ready)
  );

  // SCAN
  // The chains are stitched after placement, so scan_out is tied low until then.
  assign scan_out = 8'd0;

endmodule
