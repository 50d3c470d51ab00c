// Eight-tap sign-data LMS replica filter that drives the replica word to the AFE.
module ec_replica (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    por_n,

  // CONFIGURATION
  input  logic                    rep_enable,
  input  logic [3:0]              rep_mu,
  input  logic [3:0]              rep_delay,
  input  logic                    adapt_allowed,

  // PORT REGISTERS
  input  logic                    tx_load,
  input  logic signed [9:0]       tx_word,    // newest transmit word, x[0]
  input  logic                    adc_valid,
  input  logic signed [11:0]      adc_word,

  // CLEAR AND SWAP
  input  logic                    clear,
  input  logic                    load,
  input  logic [1:0]              load_pair,
  input  logic [31:0]             load_data,
  output logic [127:0]            coefficients,

  // REPLICA PORT
  output logic [9:0]              rep_word,
  output logic                    rep_strobe,

  // STATUS
  output logic                    update_pending,
  output logic                    busy
);

  // TRANSMIT HISTORY
  // x[1..7] and the older signs shift at the edge that loads x[0], so the history is whole from that edge.
  logic signed [9:0] history_q [1:7];
  logic [22:8]       old_signs_q;
  logic [22:0]       signs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < 8; k++) begin
        history_q[k] <= '0;
      end
      old_signs_q <= '0;
    end else if (tx_load) begin
      history_q[1] <= tx_word;
      for (int k = 2; k < 8; k++) begin
        history_q[k] <= history_q[k - 1];
      end
      old_signs_q <= {old_signs_q[21:8], history_q[7][9]};
    end
  end

  assign signs[0] = tx_word[9];
  for (genvar k = 1; k < 8; k++) begin : g_sign
    assign signs[k] = history_q[k][9];
  end
  assign signs[22:8] = old_signs_q;

  // COEFFICIENTS
  logic signed [15:0] coefficient_q [8];
  logic signed [15:0] gain_q;
  logic [7:0]         step_signs_q;
  logic [2:1]         adapt_q;

  for (genvar k = 0; k < 8; k++) begin : g_coefficient
    logic signed [16:0] sum;
    logic signed [15:0] updated;

    assign sum = step_signs_q[k] ? coefficient_q[k] - gain_q : coefficient_q[k] + gain_q;
    assign updated = (sum[16] == sum[15]) ? sum[15:0] : {sum[16], {15{!sum[16]}}};

    always_ff @(posedge clk or negedge por_n) begin
      if (!por_n) begin
        coefficient_q[k] <= '0;
      end else if (clear) begin
        coefficient_q[k] <= '0;
      end else if (load && load_pair == 2'(k / 2)) begin
        coefficient_q[k] <= load_data[(k % 2) * 16 +: 16];
      end else if (adapt_q[2]) begin
        coefficient_q[k] <= updated;
      end
    end

    assign coefficients[k * 16 +: 16] = coefficient_q[k];
  end

  // ADAPTATION
  // Signs are taken at edge e+1, when every transmit word sampled up to edge e is in the history.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_q <= '0;
    end else begin
      adapt_q <= {adapt_q[1], adc_valid && adapt_allowed};
    end
  end

  always_ff @(posedge clk) begin
    if (adc_valid) begin
      gain_q <= signed'({adc_word, 4'b0000}) >>> rep_mu;
      for (int k = 0; k < 8; k++) begin
        step_signs_q[k] <= signs[5'(rep_delay) + 5'(k)];
      end
    end
  end

  assign update_pending = |adapt_q;

  // PRODUCTS
  logic signed [25:0] product_q [8];

  always_ff @(posedge clk) begin
    product_q[0] <= coefficient_q[0] * tx_word;
    for (int k = 1; k < 8; k++) begin
      product_q[k] <= coefficient_q[k] * history_q[k];
    end
  end

  // ADDER TREE
  logic signed [27:0] half_q [2];
  logic signed [13:0] total_q;

  always_ff @(posedge clk) begin
    half_q[0] <= 28'(product_q[0]) + 28'(product_q[1]) + 28'(product_q[2]) + 28'(product_q[3]);
    half_q[1] <= 28'(product_q[4]) + 28'(product_q[5]) + 28'(product_q[6]) + 28'(product_q[7]);
  end

  // ROUND AND SATURATE
  // Half an output step is added before the shift so that the shift rounds.
  always_ff @(posedge clk) begin
    total_q <= 14'((29'(half_q[0]) + 29'(half_q[1]) + 29'sd16384) >>> 15);
  end

  logic signed [9:0] replica_q;

  always_ff @(posedge clk) begin
    if (total_q > 14'sd511) begin
      replica_q <= 10'sd511;
    end else if (total_q < -14'sd512) begin
      replica_q <= 10'sh200;
    end else begin
      replica_q <= total_q[9:0];
    end
  end

  // REPLICA PORT REGISTER
  logic [4:0] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      rep_strobe <= 1'b0;
      rep_word <= '0;
    end else begin
      valid_q <= {valid_q[3:0], tx_load};
      rep_strobe <= valid_q[4];
      if (valid_q[4]) begin
        rep_word <= rep_enable ? replica_q : '0;
      end
    end
  end

  assign busy = (|valid_q) || rep_strobe || (|adapt_q);

endmodule
