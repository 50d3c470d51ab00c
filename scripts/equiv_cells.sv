// Empty gate and cell models for the register proof of the clock gates.
module ec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);
endmodule

module sky130_fd_sc_hd__conb_1 (
  output logic HI,
  output logic LO
);
  assign HI = 1'b1;
  assign LO = 1'b0;
endmodule

module sky130_fd_sc_hd__mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule
