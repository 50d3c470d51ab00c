// Behavioral model of the 32x512 SRAM macro for simulation.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input              clk0,
  input              csb0,
  input              web0,
  input      [3:0]   wmask0,
  input      [8:0]   addr0,
  input      [31:0]  din0,
  output reg [31:0]  dout0,
  input              clk1,
  input              csb1,
  input      [8:0]   addr1,
  output reg [31:0]  dout1
);

  reg [31:0] memory [0:511];

  reg         select0;
  reg         write0;
  reg [3:0]   mask0;
  reg [8:0]   address0;
  reg [31:0]  data0;
  reg         select1;
  reg [8:0]   address1;

  // Contents start random and never zero, as after power-up, so that a word that a CLEAR skips shows.
  integer word;
  initial begin
    for (word = 0; word < 512; word = word + 1) begin
      memory[word] = $urandom;
      if (memory[word] == 0)
        memory[word] = 1;
    end
  end

  // INPUT REGISTERS
  always @(posedge clk0) begin
    select0  <= !csb0;
    write0   <= !web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
  end

  always @(posedge clk1) begin
    select1  <= !csb1;
    address1 <= addr1;
  end

  // CLOCK ACTIVITY
  // The wrappers gate clk0 with the chip select, so an edge with csb0 high means a gate left open.
  always @(posedge clk0)
    if (csb0 === 1'b1)
      sram_activity_pkg::idle_edge($sformatf("%m"));

  // ACCESS ON THE FALLING EDGE
  integer byte_index;
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
        if (mask0[byte_index])
          memory[address0][byte_index*8 +: 8] <= data0[byte_index*8 +: 8];
    end
    if (select0 && !write0)
      dout0 <= memory[address0];
  end

  always @(negedge clk1) begin
    if (select1)
      dout1 <= memory[address1];
  end

endmodule
