// Bin weighting

module bin_weighting (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [1:0]  in_channel,
  input  logic [31:0] in_data,
  input  logic [15:0] weight,
  output logic        out_valid,
  output logic        out_first,
  output logic [1:0]  out_channel,
  output logic [31:0] out_data,
  output logic        overflow
);

  logic        product_valid;
  logic        product_first;
  logic [1:0]  product_channel;
  logic        sum_valid;
  logic        sum_first;
  logic [1:0]  sum_channel;
  logic signed [15:0] component [2];
  logic signed [31:0] product [2];
  logic signed [31:0] rounded_sum [2];
  logic signed [17:0] rounded [2];
  logic [15:0] result [2];
  logic [1:0]  saturated;

  // Control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
      overflow <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid;
      overflow <= sum_valid & (|saturated);
    end
  end

  always_ff @(posedge clk) begin
    product_first <= in_first;
    product_channel <= in_channel;
    sum_first <= product_first;
    sum_channel <= product_channel;
    out_first <= sum_first;
    out_channel <= sum_channel;
  end

  assign component[0] = in_data[15:0];
  assign component[1] = in_data[31:16];

  for (genvar part = 0; part < 2; part++) begin : g_part

    // Multiply by the weight
    pipelined_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_multiplier (
      .clk     (clk),
      .a       (component[part]),
      .b       (weight),
      .product (product[part])
    );

    // Round by 14 bits and saturate
    assign rounded_sum[part] = product[part] + 32'sd8192;
    assign rounded[part] = rounded_sum[part][31:14];
    assign saturated[part] = rounded[part] > 18'sd32767 || rounded[part] < -18'sd32768;

    always_comb begin
      if (rounded[part] > 18'sd32767) begin
        result[part] = 16'h7fff;
      end else if (rounded[part] < -18'sd32768) begin
        result[part] = 16'h8000;
      end else begin
        result[part] = rounded[part][15:0];
      end
    end

  end

  always_ff @(posedge clk) begin
    out_data <= {result[1], result[0]};
  end

endmodule
