// Tone weight pipeline: estimate, cancel, adapt and write back one bin every two cycles.
module ec_tone (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       tone_mu,

  input  logic             issue,
  input  logic [15:0]      bin_re,
  input  logic [15:0]      bin_im,
  input  logic             bin_last,
  input  logic [8:0]       bin_tone,
  input  logic [2:0]       bin_region,
  input  logic             bin_tone_macro,
  input  logic             bin_active,
  input  logic             bin_adapt,

  input  logic [5:0][31:0] weight_read_data,
  input  logic [1:0][7:0]  tone_read_data,

  output logic             hazard,
  output logic [1:0]       bins_in_flight,
  output logic             empty,
  output logic [5:0]       weight_busy,

  output logic             out_valid,
  output logic [15:0]      out_re,
  output logic [15:0]      out_im,
  output logic             out_last,

  output logic             writeback_valid,
  output logic [2:0]       writeback_region,
  output logic [8:0]       writeback_tone,
  output logic [31:0]      writeback_data
);

  // READ STAGE
  logic        read_valid;
  logic [15:0] read_re;
  logic [15:0] read_im;
  logic        read_last;
  logic [8:0]  read_tone;
  logic [2:0]  read_region;
  logic        read_tone_macro;
  logic        read_active;
  logic        read_adapt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_re <= '0;
      read_im <= '0;
      read_last <= 1'b0;
      read_tone <= '0;
      read_region <= '0;
      read_tone_macro <= 1'b0;
      read_active <= 1'b0;
      read_adapt <= 1'b0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        read_re <= bin_re;
        read_im <= bin_im;
        read_last <= bin_last;
        read_tone <= bin_tone;
        read_region <= bin_region;
        read_tone_macro <= bin_tone_macro;
        read_active <= bin_active;
        read_adapt <= bin_adapt;
      end
    end
  end

  // CAPTURE STAGE
  // The macros drive read data after the falling edge, so it is only registered here.
  logic        cancel_valid;
  logic [15:0] cancel_re;
  logic [15:0] cancel_im;
  logic        cancel_last;
  logic [8:0]  cancel_tone;
  logic [2:0]  cancel_region;
  logic        cancel_active;
  logic        cancel_adapt;
  logic [31:0] cancel_weight;
  logic [7:0]  cancel_symbol;

  logic [31:0] read_weight;

  always_comb begin
    read_weight = '0;
    for (int region = 0; region < 6; region++) begin
      if (read_region == 3'(region))
        read_weight = weight_read_data[region];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid <= 1'b0;
      cancel_re <= '0;
      cancel_im <= '0;
      cancel_last <= 1'b0;
      cancel_tone <= '0;
      cancel_region <= '0;
      cancel_active <= 1'b0;
      cancel_adapt <= 1'b0;
      cancel_weight <= '0;
      cancel_symbol <= '0;
    end else begin
      cancel_valid <= read_valid;
      if (read_valid) begin
        cancel_re <= read_re;
        cancel_im <= read_im;
        cancel_last <= read_last;
        cancel_tone <= read_tone;
        cancel_region <= read_region;
        cancel_active <= read_active;
        cancel_adapt <= read_adapt;
      end
      if (read_valid && read_active) begin
        cancel_weight <= read_weight;
        cancel_symbol <= tone_read_data[read_tone_macro];
      end
    end
  end

  // ESTIMATE
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic signed [3:0]  symbol_i;
  logic signed [3:0]  symbol_q;
  logic signed [20:0] estimate_re_sum;
  logic signed [20:0] estimate_im_sum;

  assign weight_re = cancel_weight[31:16];
  assign weight_im = cancel_weight[15:0];
  assign symbol_i = cancel_symbol[7:4];
  assign symbol_q = cancel_symbol[3:0];
  assign estimate_re_sum = weight_re * symbol_i - weight_im * symbol_q;
  assign estimate_im_sum = weight_re * symbol_q + weight_im * symbol_i;

  logic               estimate_valid;
  logic [15:0]        estimate_bin_re;
  logic [15:0]        estimate_bin_im;
  logic               estimate_last;
  logic [8:0]         estimate_tone;
  logic [2:0]         estimate_region;
  logic               estimate_active;
  logic               estimate_adapt;
  logic [31:0]        estimate_weight;
  logic [7:0]         estimate_symbol;
  logic signed [20:0] estimate_re_total;
  logic signed [20:0] estimate_im_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
      estimate_bin_re <= '0;
      estimate_bin_im <= '0;
      estimate_last <= 1'b0;
      estimate_tone <= '0;
      estimate_region <= '0;
      estimate_active <= 1'b0;
      estimate_adapt <= 1'b0;
      estimate_weight <= '0;
      estimate_symbol <= '0;
      estimate_re_total <= '0;
      estimate_im_total <= '0;
    end else begin
      estimate_valid <= cancel_valid;
      if (cancel_valid) begin
        estimate_bin_re <= cancel_re;
        estimate_bin_im <= cancel_im;
        estimate_last <= cancel_last;
        estimate_tone <= cancel_tone;
        estimate_region <= cancel_region;
        estimate_active <= cancel_active;
        estimate_adapt <= cancel_adapt;
      end
      if (cancel_valid && cancel_adapt) begin
        estimate_weight <= cancel_weight;
        estimate_symbol <= cancel_symbol;
      end
      if (cancel_valid && cancel_active) begin
        estimate_re_total <= estimate_re_sum;
        estimate_im_total <= estimate_im_sum;
      end
    end
  end

  // CANCEL
  logic signed [17:0] estimate_re;
  logic signed [17:0] estimate_im;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;
  logic signed [18:0] difference_re;
  logic signed [18:0] difference_im;
  logic signed [15:0] cancelled_re;
  logic signed [15:0] cancelled_im;

  assign estimate_re = 18'((estimate_re_total + 21'sd4) >>> 3);
  assign estimate_im = 18'((estimate_im_total + 21'sd4) >>> 3);
  assign input_re = estimate_bin_re;
  assign input_im = estimate_bin_im;
  assign difference_re = 19'(input_re) - 19'(estimate_re);
  assign difference_im = 19'(input_im) - 19'(estimate_im);
  assign cancelled_re = saturate(22'(difference_re));
  assign cancelled_im = saturate(22'(difference_im));

  assign out_valid = estimate_valid;
  assign out_re = estimate_active ? cancelled_re : estimate_bin_re;
  assign out_im = estimate_active ? cancelled_im : estimate_bin_im;
  assign out_last = estimate_last;

  // ERROR STAGE
  // Only adapting bins go on past the output.
  logic        error_valid;
  logic [15:0] error_re;
  logic [15:0] error_im;
  logic [8:0]  error_tone;
  logic [2:0]  error_region;
  logic [31:0] error_weight;
  logic [7:0]  error_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_re <= '0;
      error_im <= '0;
      error_tone <= '0;
      error_region <= '0;
      error_weight <= '0;
      error_symbol <= '0;
    end else begin
      error_valid <= estimate_valid && estimate_adapt;
      if (estimate_valid && estimate_adapt) begin
        error_re <= cancelled_re;
        error_im <= cancelled_im;
        error_tone <= estimate_tone;
        error_region <= estimate_region;
        error_weight <= estimate_weight;
        error_symbol <= estimate_symbol;
      end
    end
  end

  // CORRELATION
  logic signed [15:0] residue_re;
  logic signed [15:0] residue_im;
  logic signed [3:0]  conjugate_i;
  logic signed [3:0]  conjugate_q;
  logic signed [20:0] correlation_re;
  logic signed [20:0] correlation_im;

  assign residue_re = error_re;
  assign residue_im = error_im;
  assign conjugate_i = error_symbol[7:4];
  assign conjugate_q = error_symbol[3:0];
  assign correlation_re = residue_re * conjugate_i + residue_im * conjugate_q;
  assign correlation_im = residue_im * conjugate_i - residue_re * conjugate_q;

  logic               update_valid;
  logic signed [20:0] update_re;
  logic signed [20:0] update_im;
  logic [8:0]         update_tone;
  logic [2:0]         update_region;
  logic [31:0]        update_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_re <= '0;
      update_im <= '0;
      update_tone <= '0;
      update_region <= '0;
      update_weight <= '0;
    end else begin
      update_valid <= error_valid;
      if (error_valid) begin
        update_re <= correlation_re;
        update_im <= correlation_im;
        update_tone <= error_tone;
        update_region <= error_region;
        update_weight <= error_weight;
      end
    end
  end

  // STEP
  logic               step_valid;
  logic signed [20:0] step_re;
  logic signed [20:0] step_im;
  logic [8:0]         step_tone;
  logic [2:0]         step_region;
  logic [31:0]        step_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_re <= '0;
      step_im <= '0;
      step_tone <= '0;
      step_region <= '0;
      step_weight <= '0;
    end else begin
      step_valid <= update_valid;
      if (update_valid) begin
        step_re <= update_re >>> tone_mu;
        step_im <= update_im >>> tone_mu;
        step_tone <= update_tone;
        step_region <= update_region;
        step_weight <= update_weight;
      end
    end
  end

  // WEIGHT UPDATE
  logic signed [15:0] old_re;
  logic signed [15:0] old_im;
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;

  assign old_re = step_weight[31:16];
  assign old_im = step_weight[15:0];
  assign sum_re = 22'(old_re) + 22'(step_re);
  assign sum_im = 22'(old_im) + 22'(step_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_region <= '0;
      writeback_tone <= '0;
      writeback_data <= '0;
    end else begin
      writeback_valid <= step_valid;
      if (step_valid) begin
        writeback_region <= step_region;
        writeback_tone <= step_tone;
        writeback_data <= {saturate(sum_re), saturate(sum_im)};
      end
    end
  end

  // HAZARD AND OCCUPANCY
  // Bins issue in slot A only, so at an issue the bins two, four and six cycles ahead are the only
  // write-backs still to come.
  logic [5:0] region_mask;

  assign hazard = (cancel_valid && cancel_adapt && cancel_tone == bin_tone && cancel_region == bin_region)
               || (error_valid && error_tone == bin_tone && error_region == bin_region)
               || (step_valid && step_tone == bin_tone && step_region == bin_region);

  assign bins_in_flight = {1'b0, read_valid} + {1'b0, cancel_valid} + {1'b0, estimate_valid};
  assign empty = !(read_valid || cancel_valid || estimate_valid || error_valid || update_valid || step_valid
                   || writeback_valid);

  always_comb begin
    region_mask = '0;
    for (int region = 0; region < 6; region++) begin
      region_mask[region] = (read_valid && read_adapt && read_region == 3'(region))
                         || (cancel_valid && cancel_adapt && cancel_region == 3'(region))
                         || (estimate_valid && estimate_adapt && estimate_region == 3'(region))
                         || (error_valid && error_region == 3'(region))
                         || (update_valid && update_region == 3'(region))
                         || (step_valid && step_region == 3'(region))
                         || (writeback_valid && writeback_region == 3'(region));
    end
  end

  assign weight_busy = region_mask;

  // SATURATION
  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767)
      return 16'h7fff;
    else if (value < -22'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
