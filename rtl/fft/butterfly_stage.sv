// FFT butterfly stage

module butterfly_stage #(
  parameter int DELAY_LOG2 = 0,
  parameter int POSITION_WIDTH = 8,
  parameter int SETTINGS_WIDTH = 8,
  parameter int SHIFT_INDEX = 0,
  // -1 rotates the second input by -j, +1 by +j, 0 leaves it
  parameter int ROTATION = 0,
  parameter int ROTATION_BIT = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic [POSITION_WIDTH-1:0] in_position,
  input  logic [SETTINGS_WIDTH-1:0] in_settings,
  input  logic [31:0]               in_data,
  output logic                      out_valid,
  output logic                      out_first,
  output logic [POSITION_WIDTH-1:0] out_position,
  output logic [SETTINGS_WIDTH-1:0] out_settings,
  output logic [31:0]               out_data,
  output logic                      overflow,
  output logic [31:0]               delay_write,
  input  logic [31:0]               delay_read
);

  localparam logic [POSITION_WIDTH-1:0] DELAY = POSITION_WIDTH'(2 ** DELAY_LOG2);

  logic                      pending;
  logic                      emit;
  logic [SETTINGS_WIDTH-1:0] block_settings;
  logic                      shift;
  logic                      butterfly;
  logic                      rotate;

  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic signed [15:0] second_re;
  logic signed [15:0] second_im;
  logic signed [16:0] rotated_re;
  logic signed [16:0] rotated_im;
  logic        [16:0] sum_re;
  logic        [16:0] sum_im;
  logic        [16:0] difference_re;
  logic        [16:0] difference_im;
  logic        [31:0] next_data;

  // Round by the stage shift and saturate, with the clip flag in bit 16
  function automatic logic [16:0] round_saturate(input logic signed [17:0] value, input logic round);
    logic signed [18:0] increment;
    logic signed [18:0] rounded;
    logic        [16:0] result;
    increment = {18'd0, round};
    rounded = (19'(value) + increment) >>> round;
    if (rounded > 19'sd32767) begin
      result = {1'b1, 16'h7fff};
    end else if (rounded < -19'sd32768) begin
      result = {1'b1, 16'h8000};
    end else begin
      result = {1'b0, rounded[15:0]};
    end
    return result;
  endfunction

  // Track the block from its first sample to the stage output
  assign emit = pending && (in_position == DELAY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      block_settings <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_position <= '0;
    end else begin
      if (in_valid && in_first) begin
        pending <= 1'b1;
        block_settings <= in_settings;
      end else if (emit) begin
        pending <= 1'b0;
      end

      if (emit) begin
        out_valid <= 1'b1;
      end else if (out_position == '1) begin
        out_valid <= 1'b0;
      end

      out_first <= emit;

      // Count output positions here rather than from the input count, which
      // restarts with the next block while this block's tail is still leaving
      if (emit) begin
        out_position <= '0;
      end else begin
        out_position <= out_position + 1'b1;
      end
    end
  end

  assign out_settings = block_settings;
  assign shift = block_settings[SHIFT_INDEX];

  // Select butterfly or fill half of the delay period
  assign butterfly = in_position[DELAY_LOG2];
  assign rotate = (ROTATION != 0) && butterfly && in_position[ROTATION_BIT];

  assign first_re = delay_read[15:0];
  assign first_im = delay_read[31:16];
  assign second_re = in_data[15:0];
  assign second_im = in_data[31:16];

  // Rotate the second input without saturation, so it keeps 17 bits
  always_comb begin
    rotated_re = 17'(second_re);
    rotated_im = 17'(second_im);
    if (rotate && ROTATION < 0) begin
      rotated_re = 17'(second_im);
      rotated_im = -17'(second_re);
    end else if (rotate) begin
      rotated_re = -17'(second_im);
      rotated_im = 17'(second_re);
    end
  end

  // Add and subtract
  assign sum_re = round_saturate(18'(first_re) + 18'(rotated_re), shift);
  assign sum_im = round_saturate(18'(first_im) + 18'(rotated_im), shift);
  assign difference_re = round_saturate(18'(first_re) - 18'(rotated_re), shift);
  assign difference_im = round_saturate(18'(first_im) - 18'(rotated_im), shift);

  // Steer the delay line and the output
  always_comb begin
    if (butterfly) begin
      delay_write = {difference_im[15:0], difference_re[15:0]};
      next_data = {sum_im[15:0], sum_re[15:0]};
    end else begin
      delay_write = in_data;
      next_data = delay_read;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= next_data;
  end

  // Flag a clip only on a pair of valid samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= in_valid && butterfly && (sum_re[16] || sum_im[16] || difference_re[16] || difference_im[16]);
    end
  end

endmodule
