// Register port with configuration, status, memory windows and forwarding to the smp and bb domains.
module ec_regs #(
  parameter int FIR_TAPS = 48
) (
  input  logic             clk,
  input  logic             rst_n,

  // REGISTER PORT
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic             reg_error,
  output logic [31:0]      reg_rdata,

  // MAINS REGION
  input  logic [2:0]       region,
  input  logic             region_change,
  output logic [17:0]      region_length,
  output logic [2:0]       force_region,
  output logic             force_enable,

  // SEQUENCER (INDEX 0 SMP, 1 BB)
  input  logic [1:0]       domain_ready,
  input  logic [1:0]       domain_stopped,
  input  logic [1:0]       load_request,
  output logic [1:0]       load_done,

  // MAILBOXES
  output logic [1:0]       send,
  output logic [1:0][54:0] request,
  input  logic [1:0]       busy,
  input  logic [1:0]       done,
  input  logic [1:0][32:0] response
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SMP_CFG = 8'h01;
  localparam logic [7:0] ADDR_BB_CFG = 8'h02;
  localparam logic [7:0] ADDR_MAINS = 8'h03;
  localparam logic [7:0] ADDR_REGION = 8'h04;
  localparam logic [7:0] ADDR_CMD = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_WIN_ADDR = 8'h07;
  localparam logic [7:0] ADDR_WIN_DATA = 8'h08;

  localparam int SMP = 0;
  localparam int BB = 1;

  typedef enum logic [1:0] {
    IDLE,
    FORWARD,
    WAIT
  } state_t;

  typedef enum logic [1:0] {
    KIND_ACCESS,
    KIND_RESTART,
    KIND_UPDATE,
    KIND_CLEAR
  } kind_t;

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic        error_q;
  logic [31:0] rdata_q;

  logic [15:0] smp_cfg_q;
  logic [7:0]  bb_cfg_q;
  logic [17:0] region_length_q;
  logic [2:0]  force_region_q;
  logic        force_q;
  logic [3:0]  window_macro_q;
  logic [9:0]  window_word_q;
  logic [1:0]  clear_pending_q;
  logic [1:0]  load_pending_q;

  state_t      state_q;
  logic        target_q;
  logic        window_access_q;

  logic        start;
  logic        local_access;
  logic        local_refused;
  logic [31:0] local_rdata;
  logic        smp_register;
  logic        bb_register;
  logic        window_access;
  logic        window_target;        // 0 smp, 1 bb
  logic        window_allowed;
  logic        forward;
  logic        forward_target;
  logic [1:0]  access_wanted;
  logic [1:0]  access_go;
  logic [1:0]  restart_go;
  logic [1:0]  update_go;
  logic [1:0]  clear_go;
  logic [1:0]  clear_taken;
  logic [1:0]  load_sent;
  logic        access_done;
  logic [32:0] access_response;
  logic        clear_write;
  logic        smp_cfg_write;
  logic        bb_cfg_write;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
    end else begin
      request_q <= reg_req;
      write_q <= reg_write;
      address_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // DECODE
  assign start = request_q && !ack_q && state_q == IDLE;
  assign local_access = address_q <= ADDR_WIN_ADDR;
  assign smp_register = address_q >= 8'h10 && address_q <= 8'h12;
  assign bb_register = address_q >= 8'h18 && address_q <= 8'h1C;
  assign window_access = address_q == ADDR_WIN_DATA;

  always_comb begin
    local_refused = 1'b0;
    local_rdata = '0;
    case (address_q)
      ADDR_ID: begin
        local_refused = write_q;
        local_rdata = {16'hEC01, 8'h00, 8'(FIR_TAPS)};
      end
      ADDR_SMP_CFG: local_rdata = {16'd0, smp_cfg_q};
      ADDR_BB_CFG: local_rdata = {24'd0, bb_cfg_q};
      ADDR_MAINS: local_rdata = {10'd0, force_q, force_region_q, region_length_q};
      ADDR_REGION: begin
        local_refused = write_q;
        local_rdata = {29'd0, region};
      end
      ADDR_CMD: local_refused = !write_q;
      ADDR_STATUS: begin
        local_refused = write_q;
        local_rdata = {26'd0, clear_pending_q, domain_stopped, domain_ready};
      end
      ADDR_WIN_ADDR: local_rdata = {18'd0, window_macro_q, window_word_q};
      default: local_refused = 1'b1;
    endcase
  end

  // WINDOW CHECKS
  // Depth and macro number are checked here, as is X while TONE_EN is set. Refusals that depend on
  // the state of a domain come back from the domain.
  assign window_target = window_macro_q != 4'd8;

  always_comb begin
    if (window_macro_q <= 4'd5) begin
      window_allowed = !window_word_q[9];
    end else if (window_macro_q <= 4'd7) begin
      window_allowed = !bb_cfg_q[0];
    end else if (window_macro_q == 4'd8) begin
      window_allowed = window_word_q[9:8] == 2'd0;
    end else begin
      window_allowed = 1'b0;
    end
  end

  assign forward = (smp_register || bb_register) && !write_q || window_access && window_allowed;
  assign forward_target = window_access ? window_target : bb_register;

  // ACCESS STATE MACHINE
  assign access_done = state_q == WAIT && done[target_q];
  assign access_response = response[target_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      target_q <= 1'b0;
      window_access_q <= 1'b0;
      ack_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (ack_q && !request_q) begin
            ack_q <= 1'b0;
            error_q <= 1'b0;
            rdata_q <= '0;
          end else if (start && local_access) begin
            ack_q <= 1'b1;
            error_q <= local_refused;
            rdata_q <= local_refused || write_q ? 32'd0 : local_rdata;
          end else if (start && forward && access_go[forward_target]) begin
            state_q <= WAIT;
            target_q <= forward_target;
            window_access_q <= window_access;
          end else if (start && forward && domain_ready[forward_target]) begin
            state_q <= FORWARD;
            target_q <= forward_target;
            window_access_q <= window_access;
          end else if (start) begin
            ack_q <= 1'b1;
            error_q <= 1'b1;
            rdata_q <= '0;
          end
        end

        FORWARD: begin
          if (!domain_ready[target_q]) begin
            state_q <= IDLE;
            ack_q <= 1'b1;
            error_q <= 1'b1;
            rdata_q <= '0;
          end else if (access_go[target_q]) begin
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (access_done) begin
            state_q <= IDLE;
            ack_q <= 1'b1;
            error_q <= access_response[32];
            rdata_q <= access_response[32] ? 32'd0 : access_response[31:0];
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign reg_ack = ack_q;
  assign reg_error = error_q;
  assign reg_rdata = rdata_q;

  // AON REGISTERS
  // SMP_CFG resets to REP_MU 12 and FIR_MU 9, BB_CFG to TONE_MU 6 and SYM_DELAY 1.
  assign smp_cfg_write = start && write_q && address_q == ADDR_SMP_CFG;
  assign bb_cfg_write = start && write_q && address_q == ADDR_BB_CFG;
  assign clear_write = start && write_q && address_q == ADDR_CMD && wdata_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_cfg_q <= 16'h9030;
      bb_cfg_q <= 8'h58;
      region_length_q <= 18'd41667;
      force_region_q <= '0;
      force_q <= 1'b0;
      window_macro_q <= '0;
      window_word_q <= '0;
    end else begin
      if (smp_cfg_write) begin
        smp_cfg_q <= wdata_q[15:0];
      end
      if (bb_cfg_write) begin
        bb_cfg_q <= wdata_q[7:0];
      end
      if (start && write_q && address_q == ADDR_MAINS) begin
        region_length_q <= wdata_q[17:0];
        force_region_q <= wdata_q[20:18];
        force_q <= wdata_q[21];
      end
      if (start && write_q && address_q == ADDR_WIN_ADDR) begin
        window_macro_q <= wdata_q[13:10];
        window_word_q <= wdata_q[9:0];
      end else if (access_done && window_access_q && !access_response[32]) begin
        window_word_q <= window_word_q + 10'd1;
      end
    end
  end

  assign region_length = region_length_q;
  assign force_region = force_region_q;
  assign force_enable = force_q;

  // MAILBOX SCHEDULING
  // A register access goes first, so at most one configuration load or CLEAR start is ahead of it.
  // Loads and CLEAR starts wait for a ready domain, except the load that the sequencer asks for
  // during a restart. A new request also leaves in the cycle of the previous done pulse.
  for (genvar domain = 0; domain < 2; domain++) begin : g_domain
    kind_t kind_q;

    assign access_wanted[domain] = state_q == FORWARD && target_q == 1'(domain)
                                   || start && forward && forward_target == 1'(domain);
    assign access_go[domain] = access_wanted[domain] && domain_ready[domain] && !busy[domain];
    assign restart_go[domain] = load_request[domain] && !busy[domain] && !done[domain];
    assign update_go[domain] = domain_ready[domain] && load_pending_q[domain] && !busy[domain]
                               && !access_wanted[domain];
    assign clear_go[domain] = domain_ready[domain] && clear_pending_q[domain] && !busy[domain]
                              && !access_wanted[domain] && !load_pending_q[domain] && !clear_taken[domain];
    assign send[domain] = access_go[domain] || restart_go[domain] || update_go[domain] || clear_go[domain];
    assign load_sent[domain] = restart_go[domain] || update_go[domain];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        kind_q <= KIND_ACCESS;
      end else if (access_go[domain]) begin
        kind_q <= KIND_ACCESS;
      end else if (restart_go[domain]) begin
        kind_q <= KIND_RESTART;
      end else if (update_go[domain]) begin
        kind_q <= KIND_UPDATE;
      end else if (clear_go[domain]) begin
        kind_q <= KIND_CLEAR;
      end
    end

    assign load_done[domain] = done[domain] && kind_q == KIND_RESTART;
    assign clear_taken[domain] = done[domain] && kind_q == KIND_CLEAR;
  end

  // Request words are {write, address, window, data}.
  assign request[SMP] = access_go[SMP] ? {write_q, address_q, window_macro_q, window_word_q, wdata_q} :
                        load_sent[SMP] ? {1'b1, 8'h01, 14'd0, 13'd0, region, smp_cfg_q} :
                        {1'b1, 8'h05, 14'd0, 32'd1};
  assign request[BB] = access_go[BB] ? {write_q, address_q, window_macro_q, window_word_q, wdata_q} :
                       load_sent[BB] ? {1'b1, 8'h02, 14'd0, 13'd0, region, 8'd0, bb_cfg_q} :
                       {1'b1, 8'h05, 14'd0, 32'd1};

  // PENDING LOADS AND CLEAR
  // A trigger in the cycle of a send wins, because the word just sent may hold the old value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending_q <= '0;
      clear_pending_q <= '0;
    end else begin
      load_pending_q[SMP] <= smp_cfg_write || region_change || load_pending_q[SMP] && !load_sent[SMP];
      load_pending_q[BB] <= bb_cfg_write || region_change || load_pending_q[BB] && !load_sent[BB];
      clear_pending_q[SMP] <= clear_write || clear_pending_q[SMP] && !clear_taken[SMP];
      clear_pending_q[BB] <= clear_write || clear_pending_q[BB] && !clear_taken[BB];
    end
  end

endmodule
