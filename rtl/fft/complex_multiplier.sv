// Complex multiplier

module complex_multiplier (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [31:0] twiddle,
  output logic [31:0] product,
  output logic        saturated
);

  localparam logic signed [32:0] HALF = 33'sd16384;

  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [23:0] twiddle_re_high;
  logic signed [23:0] twiddle_re_low;
  logic signed [23:0] twiddle_im_high;
  logic signed [23:0] twiddle_im_low;

  logic signed [23:0] partial_rr_high;
  logic signed [23:0] partial_rr_low;
  logic signed [23:0] partial_ii_high;
  logic signed [23:0] partial_ii_low;
  logic signed [23:0] partial_ri_high;
  logic signed [23:0] partial_ri_low;
  logic signed [23:0] partial_ir_high;
  logic signed [23:0] partial_ir_low;

  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [32:0] scaled_re;
  logic signed [32:0] scaled_im;
  logic        [15:0] result_re;
  logic        [15:0] result_im;
  logic               clipped_re;
  logic               clipped_im;

  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];

  // Split each twiddle part into a signed high byte and an unsigned low byte
  assign twiddle_re_high = 24'(signed'(twiddle[15:8]));
  assign twiddle_re_low = {16'd0, twiddle[7:0]};
  assign twiddle_im_high = 24'(signed'(twiddle[31:24]));
  assign twiddle_im_low = {16'd0, twiddle[23:16]};

  // Form partial products
  always_ff @(posedge clk) begin
    partial_rr_high <= 24'(sample_re) * twiddle_re_high;
    partial_rr_low <= 24'(sample_re) * twiddle_re_low;
    partial_ii_high <= 24'(sample_im) * twiddle_im_high;
    partial_ii_low <= 24'(sample_im) * twiddle_im_low;
    partial_ri_high <= 24'(sample_re) * twiddle_im_high;
    partial_ri_low <= 24'(sample_re) * twiddle_im_low;
    partial_ir_high <= 24'(sample_im) * twiddle_re_high;
    partial_ir_low <= 24'(sample_im) * twiddle_re_low;
  end

  // Add partial products
  always_ff @(posedge clk) begin
    product_rr <= (32'(partial_rr_high) <<< 8) + 32'(partial_rr_low);
    product_ii <= (32'(partial_ii_high) <<< 8) + 32'(partial_ii_low);
    product_ri <= (32'(partial_ri_high) <<< 8) + 32'(partial_ri_low);
    product_ir <= (32'(partial_ir_high) <<< 8) + 32'(partial_ir_low);
  end

  // Combine, round and saturate
  always_comb begin
    sum_re = 33'(product_rr) - 33'(product_ii) + HALF;
    sum_im = 33'(product_ri) + 33'(product_ir) + HALF;
    scaled_re = sum_re >>> 15;
    scaled_im = sum_im >>> 15;

    clipped_re = 1'b1;
    if (scaled_re > 33'sd32767) begin
      result_re = 16'h7fff;
    end else if (scaled_re < -33'sd32768) begin
      result_re = 16'h8000;
    end else begin
      result_re = scaled_re[15:0];
      clipped_re = 1'b0;
    end

    clipped_im = 1'b1;
    if (scaled_im > 33'sd32767) begin
      result_im = 16'h7fff;
    end else if (scaled_im < -33'sd32768) begin
      result_im = 16'h8000;
    end else begin
      result_im = scaled_im[15:0];
      clipped_im = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    product <= {result_im, result_re};
    saturated <= clipped_re | clipped_im;
  end

endmodule
