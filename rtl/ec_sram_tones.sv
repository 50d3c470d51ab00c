// Single-port wrapper of the 8x1024 SRAM macro with its own clock gate.
module ec_sram_tones (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0] address,
  input  logic [7:0] write_data,
  output logic [7:0] read_data
);

  logic clk_macro;
  logic tie_high;
  logic tie_low;

  ec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .clk_gated   (clk_macro)
  );

  // Port 1 is unused. Its inputs are tied through a tie cell so that each has a routable driver.
  sky130_fd_sc_hd__conb_1 u_tie (
    .HI (tie_high),
    .LO (tie_low)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk_macro),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 ({1{tie_high}}),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (tie_low),
    .csb1   (tie_high),
    .addr1  ({10{tie_low}}),
    .dout1  ()
  );

endmodule
