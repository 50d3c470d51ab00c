// FIR taps of the active region, held in flip-flops and updated in place.
module ec_tap_bank #(
  parameter int TAPS = 48
) (
  input  logic                    clk,
  input  logic                    por_n,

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

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam int QUARTER = k * 4 / TAPS;

    logic signed [15:0] tap_q;
    logic signed [16:0] sum;
    logic signed [15:0] updated;

    // SATURATING STEP
    assign sum = signs[k] ? tap_q - step[QUARTER] : tap_q + step[QUARTER];
    assign updated = (sum[16] == sum[15]) ? sum[15:0] : {sum[16], {15{!sum[16]}}};

    always_ff @(posedge clk or negedge por_n) begin
      if (!por_n) begin
        tap_q <= '0;
      end else if (clear) begin
        tap_q <= '0;
      end else if (load && load_pair == 5'(k / 2)) begin
        tap_q <= load_data[(k % 2) * 16 +: 16];
      end else if (update) begin
        tap_q <= updated;
      end
    end

    assign taps[k * 16 +: 16] = tap_q;
  end

endmodule
