// FIR taps of the active region, held in flip-flops and updated in place.
module ec_tap_bank #(
  parameter int TAPS = 48
) (
  input  logic                    clk,
  input  logic                    por_n,
  input  logic                    scan_en,

  // SIGN-DATA UPDATE
  input  logic                    update,
  input  logic signed [15:0]      step [4],   // one copy per quarter of the bank
  input  logic [TAPS-1:0]         signs,      // 1 where the history word was negative

  // CLEAR AND SWAP
  input  logic                    clear,
  input  logic                    load,
  input  logic [4:0]              load_pair,
  input  logic [31:0]             load_data,

  output logic [TAPS*16-1:0]      taps
);

  // Each pair of taps has its own clock gate, open for an update, a CLEAR or the load of that pair.
  for (genvar pair = 0; pair < TAPS / 2; pair++) begin : g_pair
    logic pair_load;
    logic pair_enable;
    logic pair_clk;

    assign pair_load = load && load_pair == 5'(pair);
    assign pair_enable = clear || pair_load || update;

    ec_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_enable),
      .test_enable (scan_en),
      .clk_gated   (pair_clk)
    );

    for (genvar half = 0; half < 2; half++) begin : g_tap
      localparam int K = 2 * pair + half;
      localparam int QUARTER = K * 4 / TAPS;

      logic signed [15:0] tap_q;
      logic signed [16:0] sum;
      logic signed [15:0] updated;

      // SATURATING STEP
      assign sum = signs[K] ? tap_q - step[QUARTER] : tap_q + step[QUARTER];
      assign updated = (sum[16] == sum[15]) ? sum[15:0] : {sum[16], {15{!sum[16]}}};

      // The gate opens only for a CLEAR, this pair's load or an update, so the last arm needs no test.
      always_ff @(posedge pair_clk or negedge por_n) begin
        if (!por_n) begin
          tap_q <= '0;
        end else if (clear) begin
          tap_q <= '0;
        end else if (pair_load) begin
          tap_q <= load_data[half * 16 +: 16];
        end else begin
          tap_q <= updated;
        end
      end

      assign taps[K * 16 +: 16] = tap_q;
    end
  end

endmodule
