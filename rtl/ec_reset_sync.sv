// Reset synchronizer with asynchronous assertion and synchronous release.
module ec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [2:0] stages_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages_q <= '0;
    end else begin
      stages_q <= {stages_q[1:0], 1'b1};
    end
  end

  // Shift mode takes the reset straight from the pin so the scan chains see no internally generated reset.
  assign rst_sync_n = test_mode ? rst_n : stages_q[2];

endmodule
