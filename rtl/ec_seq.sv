// Stop and restart sequencer for the clk_smp and clk_bb domains.
module ec_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // HANDSHAKE PORTS (INDEX 0 SMP, 1 BB)
  input  logic [1:0] stop_req,
  input  logic [1:0] clk_good,
  output logic [1:0] stopped,

  // DOMAIN CONTROL
  output logic [1:0] gate_enable,
  output logic [1:0] stop_pending,
  output logic [1:0] reset_release,   // low holds the domain reset
  input  logic [1:0] domain_idle,     // synchronized into clk_aon
  input  logic [1:0] domain_running,  // domain reset released, synchronized into clk_aon

  // REGISTER PORT
  output logic [1:0] ready,
  output logic [1:0] ready_flag,      // registered, for the domain's own synchronizer
  output logic [1:0] load_request,
  input  logic [1:0] load_done,
  input  logic [1:0] mailbox_busy
);

  typedef enum logic [2:0] {
    STOPPED,
    OPEN,
    LOAD,
    RUN,
    DRAIN,
    CLOSE
  } state_t;

  // Idle is trusted only from the fifth cycle after stop_pending is raised, because an older idle
  // level can still be in the synchronizer from before the last transfer or before stop_pending arrived.
  localparam logic [2:0] DRAIN_GUARD = 3'd4;

  for (genvar domain = 0; domain < 2; domain++) begin : g_domain
    state_t     state_q;
    logic       stop_req_q;
    logic       clk_good_q;
    logic       stopped_q;
    logic       gate_enable_q;
    logic       stop_pending_q;
    logic       hold_q;
    logic       ready_q;
    logic [2:0] count_q;

    // PORT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stop_req_q <= 1'b0;
        clk_good_q <= 1'b0;
      end else begin
        stop_req_q <= stop_req[domain];
        clk_good_q <= clk_good[domain];
      end
    end

    // STATE MACHINE
    // Both domains leave power-on stopped with the gate closed and the domain reset held.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q <= STOPPED;
        stopped_q <= 1'b1;
        gate_enable_q <= 1'b0;
        stop_pending_q <= 1'b1;
        hold_q <= 1'b1;
        ready_q <= 1'b0;
        count_q <= '0;
      end else begin
        if (count_q != '1) begin
          count_q <= count_q + 3'd1;
        end

        case (state_q)
          STOPPED: begin
            // Wait until the synchronized reset state shows the last stop, so that a stale running flag
            // cannot skip the reset of a quick restart. Reset is released with the gate enable because the
            // enable synchronizer holds off the first gated edge by two root cycles.
            if (!stop_req_q && clk_good_q && !domain_running[domain]) begin
              state_q <= OPEN;
              gate_enable_q <= 1'b1;
              stop_pending_q <= 1'b0;
              hold_q <= 1'b0;
            end
          end

          OPEN: begin
            if (domain_running[domain]) begin
              state_q <= LOAD;
            end
          end

          LOAD: begin
            if (load_done[domain] && stop_req_q) begin
              state_q <= DRAIN;
              stop_pending_q <= 1'b1;
              count_q <= '0;
            end else if (load_done[domain]) begin
              state_q <= RUN;
              ready_q <= 1'b1;
              stopped_q <= 1'b0;
            end
          end

          RUN: begin
            if (stop_req_q) begin
              state_q <= DRAIN;
              ready_q <= 1'b0;
              stop_pending_q <= 1'b1;
              count_q <= '0;
            end
          end

          DRAIN: begin
            if (count_q >= DRAIN_GUARD && domain_idle[domain] && !mailbox_busy[domain]) begin
              state_q <= CLOSE;
              gate_enable_q <= 1'b0;
              count_q <= '0;
            end
          end

          CLOSE: begin
            // Reset is asserted two cycles after the enable clears, once the root gate has closed.
            if (count_q == 3'd1) begin
              hold_q <= 1'b1;
            end
            if (count_q == 3'd2) begin
              state_q <= STOPPED;
              stopped_q <= 1'b1;
            end
          end

          default: begin
            state_q <= STOPPED;
          end
        endcase
      end
    end

    // OUTPUTS
    // Accesses are refused from the edge that samples the stop request.
    assign ready[domain] = ready_q && !stop_req_q;
    assign ready_flag[domain] = ready_q;
    assign load_request[domain] = state_q == LOAD;
    assign stopped[domain] = stopped_q;
    assign gate_enable[domain] = gate_enable_q;
    assign stop_pending[domain] = stop_pending_q;
    assign reset_release[domain] = !hold_q || test_mode;
  end

endmodule
