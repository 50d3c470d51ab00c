// Sixteen-word Gray-pointer FIFO that carries cancelled samples from clk_smp to clk_bb.
module ec_sample_fifo (
  // WRITE SIDE
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [15:0] write_data,
  output logic        full,

  // READ SIDE
  input  logic        read_clk,
  input  logic        read_por_n,
  input  logic        read_rst_n,
  input  logic        read_enable,
  input  logic        read_ready,
  output logic        read_valid,
  output logic [15:0] read_data
);

  logic [15:0][15:0] storage_q;
  logic [4:0]        write_pointer_q;
  logic [4:0]        write_pointer_next;
  logic [4:0]        write_gray_q;
  logic [4:0]        write_gray_sync;
  logic [4:0]        write_pointer_sync;
  logic [4:0]        read_pointer_q;
  logic [4:0]        read_pointer_next;
  logic [4:0]        read_gray_q;
  logic [4:0]        read_gray_sync;
  logic              push;
  logic              pop;
  logic              available;
  logic              read_valid_q;
  logic [15:0]       read_data_q;

  // WRITE POINTER AND STORAGE
  assign full = write_gray_q == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign push = write && !full;
  assign write_pointer_next = write_pointer_q + 5'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (push) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar word = 0; word < 16; word++) begin : g_storage
    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        storage_q[word] <= '0;
      end else if (push && write_pointer_q[3:0] == word) begin
        storage_q[word] <= write_data;
      end
    end
  end

  ec_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  // READ POINTER AND HEAD REGISTER
  ec_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_por_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_gray_to_binary
    assign write_pointer_sync[bit_index] = ^write_gray_sync[4:bit_index];
  end

  assign pop = read_valid_q && read_ready;
  assign read_pointer_next = read_pointer_q + {4'd0, pop};
  assign available = read_pointer_next != write_pointer_sync;

  // The head word and the pointer survive a domain reset of clk_bb, so a word that has entered leaves exactly once.
  always_ff @(posedge read_clk or negedge read_por_n) begin
    if (!read_por_n) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
      read_data_q <= '0;
    end else begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
      if (available) begin
        read_data_q <= storage_q[read_pointer_next[3:0]];
      end
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= available && read_enable;
    end
  end

  assign read_valid = read_valid_q;
  assign read_data = read_data_q;

endmodule
