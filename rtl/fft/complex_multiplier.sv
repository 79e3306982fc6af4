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
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [16:0] sample_sum;
  logic signed [16:0] twiddle_sum;
  logic signed [16:0] twiddle_difference;

  logic signed [32:0] shared_term;
  logic signed [32:0] real_term;
  logic signed [32:0] imaginary_term;

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;
  logic        [15:0] result_re;
  logic        [15:0] result_im;
  logic               clipped_re;
  logic               clipped_im;

  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];
  assign twiddle_re = twiddle[15:0];
  assign twiddle_im = twiddle[31:16];

  // Form the pre-adder sums
  assign sample_sum = 17'(sample_re) + 17'(sample_im);
  assign twiddle_sum = 17'(twiddle_re) + 17'(twiddle_im);
  assign twiddle_difference = 17'(twiddle_im) - 17'(twiddle_re);

  // Multiply three times instead of four
  // The shared term w.re*(a.re + a.im) minus a.im*(w.re + w.im), and plus a.re*(w.im - w.re), gives
  // exactly the two 33-bit sums of the four-product form, so rounding and saturation are unchanged.
  pipelined_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_shared (
    .clk     (clk),
    .a       (sample_sum),
    .b       (twiddle_re),
    .product (shared_term)
  );

  pipelined_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_real (
    .clk     (clk),
    .a       (twiddle_sum),
    .b       (sample_im),
    .product (real_term)
  );

  pipelined_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_imaginary (
    .clk     (clk),
    .a       (twiddle_difference),
    .b       (sample_re),
    .product (imaginary_term)
  );

  // Combine, round and saturate
  always_comb begin
    sum_re = shared_term - real_term + HALF;
    sum_im = shared_term + imaginary_term + HALF;
    scaled_re = 18'(sum_re >>> 15);
    scaled_im = 18'(sum_im >>> 15);

    clipped_re = 1'b1;
    if (scaled_re > 18'sd32767) begin
      result_re = 16'h7fff;
    end else if (scaled_re < -18'sd32768) begin
      result_re = 16'h8000;
    end else begin
      result_re = scaled_re[15:0];
      clipped_re = 1'b0;
    end

    clipped_im = 1'b1;
    if (scaled_im > 18'sd32767) begin
      result_im = 16'h7fff;
    end else if (scaled_im < -18'sd32768) begin
      result_im = 16'h8000;
    end else begin
      result_im = scaled_im[15:0];
      clipped_im = 1'b0;
    end
  end

  // Register the result
  always_ff @(posedge clk) begin
    product <= {result_im, result_re};
    saturated <= clipped_re | clipped_im;
  end

endmodule
