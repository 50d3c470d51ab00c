// Mains region timer counting clk_aon cycles from each mains zero crossing.
module ec_mains (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mains_zc,
  input  logic [17:0] region_length,
  input  logic [2:0]  force_region,
  input  logic        force_enable,
  output logic [2:0]  region,
  output logic        region_change
);

  logic        crossing_sync;
  logic        crossing_seen_q;
  logic        crossing;
  logic [20:0] count_q;
  logic [20:0] length_1;
  logic [20:0] length_2;
  logic [20:0] length_3;
  logic [20:0] length_4;
  logic [20:0] length_5;
  logic [2:0]  measured;
  logic [2:0]  region_next;
  logic [2:0]  region_q;
  logic        region_change_q;

  // ZERO CROSSING
  ec_sync u_crossing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mains_zc),
    .q     (crossing_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_seen_q <= 1'b0;
    end else begin
      crossing_seen_q <= crossing_sync;
    end
  end

  assign crossing = crossing_sync ^ crossing_seen_q;

  // CYCLES SINCE THE CROSSING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (crossing) begin
      count_q <= '0;
    end else if (count_q != '1) begin
      count_q <= count_q + 21'd1;
    end
  end

  // REGION THRESHOLDS
  // The region is the number of thresholds k * REGION_LEN (k = 1 to 5) that the count has reached, which
  // equals min(5, floor(n / REGION_LEN)) without a divider. A length of 0 gives region 5.
  assign length_1 = {3'd0, region_length};
  assign length_2 = {2'd0, region_length, 1'b0};
  assign length_4 = {1'b0, region_length, 2'b0};
  assign length_3 = length_2 + length_1;
  assign length_5 = length_4 + length_1;

  assign measured = 3'(count_q >= length_1)
                  + 3'(count_q >= length_2)
                  + 3'(count_q >= length_3)
                  + 3'(count_q >= length_4)
                  + 3'(count_q >= length_5);

  // FORCED REGION
  assign region_next = !force_enable ? measured :
                       (force_region > 3'd5) ? 3'd5 :
                       force_region;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_q <= '0;
      region_change_q <= 1'b0;
    end else begin
      region_q <= region_next;
      region_change_q <= region_next != region_q;
    end
  end

  assign region = region_q;
  assign region_change = region_change_q;

endmodule
