// Sign-data LMS FIR over the transmit history, one three-cycle sweep per ADC word.
module ec_fir #(
  parameter int TAPS = 48
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // CONFIGURATION
  input  logic                    fir_enable,
  input  logic [3:0]              fir_mu,
  input  logic                    adapt_allowed,

  // PORT REGISTERS
  input  logic                    tx_load,
  input  logic signed [9:0]       tx_word,
  input  logic                    adc_valid,
  input  logic signed [11:0]      adc_word,

  // TAP BANK
  input  logic [TAPS*16-1:0]      taps,
  output logic                    update,
  output logic signed [15:0]      step [4],
  output logic [TAPS-1:0]         signs,

  // CANCELLED SAMPLE
  output logic signed [15:0]      sample,
  output logic                    sample_valid,

  // STATUS
  output logic                    update_pending,
  output logic                    sweep_boundary,
  output logic                    busy
);

  localparam int MACS = TAPS / 3;
  localparam int GROUPS = (MACS + 3) / 4;

  // SWEEP STAGES
  // stage_q[i] is high in the cycle after edge e+i of the ADC word sampled at edge e.
  logic [8:1] stage_q;
  logic [3:1] adapt_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
      adapt_q <= '0;
    end else begin
      stage_q <= {stage_q[7:1], adc_valid};
      adapt_q <= {adapt_q[2:1], adc_valid && adapt_allowed};
    end
  end

  assign update = adapt_q[3];
  assign update_pending = |adapt_q;
  assign sweep_boundary = !stage_q[1] && !stage_q[2];

  // HOLDING REGISTER AND HISTORY
  // The transmit port register holds the word until it enters the history. It enters only at an edge
  // outside a select window, so that one sweep never sees two histories.
  logic              pending_q;
  logic              enter;
  logic signed [9:0] history_q [TAPS];

  assign enter = pending_q && sweep_boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (tx_load) begin
      pending_q <= 1'b1;
    end else if (enter) begin
      pending_q <= 1'b0;
    end
  end

  // The history has its own clock gate, open only when a word enters.
  logic history_clk;

  ec_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (enter),
    .test_enable (scan_en),
    .clk_gated   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        history_q[k] <= '0;
      end
    end else begin
      history_q[0] <= tx_word;
      for (int k = 1; k < TAPS; k++) begin
        history_q[k] <= history_q[k - 1];
      end
    end
  end

  // ESTIMATE QUEUE
  // Three entries, full of zero estimates after reset. Sweep j pushes at edge e_j+9 and ADC word j+3
  // pops at edge e_(j+3)+1, so the queue never overflows or runs empty and needs no count.
  logic signed [15:0] estimate_q [3];
  logic [1:0]         read_index_q;
  logic [1:0]         write_index_q;
  logic signed [15:0] estimate_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        estimate_q[i] <= '0;
      end
      write_index_q <= '0;
    end else if (stage_q[8]) begin
      estimate_q[write_index_q] <= estimate_next;
      write_index_q <= (write_index_q == 2'd2) ? 2'd0 : write_index_q + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index_q <= '0;
    end else if (adc_valid) begin
      read_index_q <= (read_index_q == 2'd2) ? 2'd0 : read_index_q + 2'd1;
    end
  end

  // CANCELLED SAMPLE
  logic signed [16:0] error;

  logic signed [15:0] estimate_read;

  always_comb begin
    case (read_index_q)
      2'd1: estimate_read = estimate_q[1];
      2'd2: estimate_read = estimate_q[2];
      default: estimate_read = estimate_q[0];
    endcase
  end

  assign error = {adc_word[11], adc_word, 4'b0000} - {estimate_read[15], estimate_read};

  always_ff @(posedge clk) begin
    if (adc_valid) begin
      sample <= (error[16] == error[15]) ? error[15:0] : {error[16], {15{!error[16]}}};
    end
  end

  assign sample_valid = stage_q[2];

  // SCALED ERROR
  // Four copies, one for each quarter of the tap bank, to share out the fan-out.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_step
    always_ff @(posedge clk) begin
      if (stage_q[1]) begin
        step[quarter] <= sample >>> fir_mu;
      end
    end
  end

  // SIGN SNAPSHOTS
  // Each sweep keeps the signs of its history until the update of the ADC word three later.
  logic [TAPS-1:0] snapshot_q [3];
  logic [TAPS-1:0] history_signs;

  for (genvar k = 0; k < TAPS; k++) begin : g_history_sign
    assign history_signs[k] = history_q[k][9];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_q[0] <= '0;
    end else if (stage_q[1]) begin
      snapshot_q[0] <= history_signs;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_q[1] <= '0;
      snapshot_q[2] <= '0;
      signs <= '0;
    end else if (adc_valid) begin
      snapshot_q[1] <= snapshot_q[0];
      snapshot_q[2] <= snapshot_q[1];
      signs <= snapshot_q[2];
    end
  end

  // SELECT REGISTERS
  // Unit m takes taps m, m+MACS and m+2*MACS in phases 0, 1 and 2 of a sweep.
  logic signed [15:0] tap_select_q [MACS];
  logic signed [9:0]  history_select_q [MACS];
  logic signed [25:0] product_q [MACS];

  for (genvar m = 0; m < MACS; m++) begin : g_mac
    always_ff @(posedge clk) begin
      if (stage_q[1]) begin
        tap_select_q[m] <= taps[m * 16 +: 16];
        history_select_q[m] <= history_q[m];
      end else if (stage_q[2]) begin
        tap_select_q[m] <= taps[(m + MACS) * 16 +: 16];
        history_select_q[m] <= history_q[m + MACS];
      end else begin
        tap_select_q[m] <= taps[(m + 2 * MACS) * 16 +: 16];
        history_select_q[m] <= history_q[m + 2 * MACS];
      end
    end

    // MULTIPLIER
    always_ff @(posedge clk) begin
      product_q[m] <= tap_select_q[m] * history_select_q[m];
    end
  end

  // ADDER TREE
  logic signed [27:0] group_q [GROUPS];
  logic signed [30:0] total_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = 4 * g;
    localparam int COUNT = (MACS - FIRST < 4) ? MACS - FIRST : 4;

    logic signed [27:0] group_sum;

    always_comb begin
      group_sum = '0;
      for (int i = 0; i < COUNT; i++) begin
        group_sum = group_sum + 28'(product_q[FIRST + i]);
      end
    end

    always_ff @(posedge clk) begin
      group_q[g] <= group_sum;
    end
  end

  logic signed [30:0] total_next;

  always_comb begin
    total_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_next = total_next + 31'(group_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    total_q <= total_next;
  end

  // ACCUMULATOR
  // The accumulator starts from half an output step, which rounds the estimate.
  logic signed [31:0] accumulator_q;
  logic signed [21:0] estimate_wide;

  always_ff @(posedge clk) begin
    if (stage_q[5]) begin
      accumulator_q <= 32'sd512 + 32'(total_q);
    end else if (stage_q[6] || stage_q[7]) begin
      accumulator_q <= accumulator_q + 32'(total_q);
    end
  end

  // ROUND AND SATURATE
  assign estimate_wide = accumulator_q[31:10];

  always_comb begin
    if (!fir_enable) begin
      estimate_next = '0;
    end else if (estimate_wide > 22'sd32767) begin
      estimate_next = 16'sh7fff;
    end else if (estimate_wide < -22'sd32768) begin
      estimate_next = 16'sh8000;
    end else begin
      estimate_next = estimate_wide[15:0];
    end
  end

  assign busy = adc_valid || (|stage_q) || pending_q;

endmodule
