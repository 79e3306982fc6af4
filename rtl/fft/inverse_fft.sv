// Inverse FFT, 32 points

module inverse_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [1:0]  in_channel,
  input  logic [31:0] in_data,
  input  logic [4:0]  shift,
  output logic        out_valid,
  output logic        out_first,
  output logic [1:0]  out_channel,
  output logic [31:0] out_data,
  output logic        overflow
);

  // Stage boundaries: index 0 is the input register, index 8 the last stage
  logic        valid [9];
  logic        first [9];
  logic [4:0]  position [9];
  logic [6:0]  settings [9];
  logic [31:0] data [9];
  logic [7:0]  stage_overflow;

  logic [31:0] delay_write [5];
  logic [31:0] delay_read [5];

  // Register the input and keep the channel with the shifts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      first[0] <= 1'b0;
      position[0] <= '0;
      settings[0] <= '0;
    end else begin
      valid[0] <= in_valid;
      first[0] <= in_valid && in_first;
      if (in_valid && in_first) begin
        position[0] <= '0;
        settings[0] <= {in_channel, shift};
      end else begin
        position[0] <= position[0] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    data[0] <= in_data;
  end

  // Stages 1 and 2
  butterfly_stage #(
    .DELAY_LOG2     (0),
    .POSITION_WIDTH (5),
    .SETTINGS_WIDTH (7),
    .SHIFT_INDEX    (0)
  ) u_stage_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[0]),
    .in_first     (first[0]),
    .in_position  (position[0]),
    .in_settings  (settings[0]),
    .in_data      (data[0]),
    .out_valid    (valid[1]),
    .out_first    (first[1]),
    .out_position (position[1]),
    .out_settings (settings[1]),
    .out_data     (data[1]),
    .overflow     (stage_overflow[0]),
    .delay_write  (delay_write[0]),
    .delay_read   (delay_read[0])
  );

  butterfly_stage #(
    .DELAY_LOG2     (1),
    .POSITION_WIDTH (5),
    .SETTINGS_WIDTH (7),
    .SHIFT_INDEX    (1),
    .ROTATION       (1),
    .ROTATION_BIT   (0)
  ) u_stage_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[1]),
    .in_first     (first[1]),
    .in_position  (position[1]),
    .in_settings  (settings[1]),
    .in_data      (data[1]),
    .out_valid    (valid[2]),
    .out_first    (first[2]),
    .out_position (position[2]),
    .out_settings (settings[2]),
    .out_data     (data[2]),
    .overflow     (stage_overflow[1]),
    .delay_write  (delay_write[1]),
    .delay_read   (delay_read[1])
  );

  // Stage 3 with its twiddles
  // Pass the first sample of each pair unmultiplied, because the twiddle for
  // one is 32767 and a multiply would scale the sample down
  twiddle_stage #(
    .POSITION_WIDTH (5),
    .SETTINGS_WIDTH (7)
  ) u_twiddle_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[2]),
    .in_first     (first[2]),
    .in_settings  (settings[2]),
    .in_data      (data[2]),
    .twiddle      (fft_twiddles::inverse_8(position[2][1:0])),
    .bypass       (!position[2][2]),
    .out_valid    (valid[3]),
    .out_first    (first[3]),
    .out_position (position[3]),
    .out_settings (settings[3]),
    .out_data     (data[3]),
    .overflow     (stage_overflow[2])
  );

  butterfly_stage #(
    .DELAY_LOG2     (2),
    .POSITION_WIDTH (5),
    .SETTINGS_WIDTH (7),
    .SHIFT_INDEX    (2)
  ) u_stage_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[3]),
    .in_first     (first[3]),
    .in_position  (position[3]),
    .in_settings  (settings[3]),
    .in_data      (data[3]),
    .out_valid    (valid[4]),
    .out_first    (first[4]),
    .out_position (position[4]),
    .out_settings (settings[4]),
    .out_data     (data[4]),
    .overflow     (stage_overflow[3]),
    .delay_write  (delay_write[2]),
    .delay_read   (delay_read[2])
  );

  // Stage 4 with its twiddles
  twiddle_stage #(
    .POSITION_WIDTH (5),
    .SETTINGS_WIDTH (7)
  ) u_twiddle_4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[4]),
    .in_first     (first[4]),
    .in_settings  (settings[4]),
    .in_data      (data[4]),
    .twiddle      (fft_twiddles::inverse_16(position[4][2:0])),
    .bypass       (!position[4][3]),
    .out_valid    (valid[5]),
    .out_first    (first[5]),
    .out_position (position[5]),
    .out_settings (settings[5]),
    .out_data     (data[5]),
    .overflow     (stage_overflow[4])
  );

  butterfly_stage #(
    .DELAY_LOG2     (3),
    .POSITION_WIDTH (5),
    .SETTINGS_WIDTH (7),
    .SHIFT_INDEX    (3)
  ) u_stage_4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[5]),
    .in_first     (first[5]),
    .in_position  (position[5]),
    .in_settings  (settings[5]),
    .in_data      (data[5]),
    .out_valid    (valid[6]),
    .out_first    (first[6]),
    .out_position (position[6]),
    .out_settings (settings[6]),
    .out_data     (data[6]),
    .overflow     (stage_overflow[5]),
    .delay_write  (delay_write[3]),
    .delay_read   (delay_read[3])
  );

  // Stage 5 with its twiddles
  twiddle_stage #(
    .POSITION_WIDTH (5),
    .SETTINGS_WIDTH (7)
  ) u_twiddle_5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[6]),
    .in_first     (first[6]),
    .in_settings  (settings[6]),
    .in_data      (data[6]),
    .twiddle      (fft_twiddles::inverse_32(position[6][3:0])),
    .bypass       (!position[6][4]),
    .out_valid    (valid[7]),
    .out_first    (first[7]),
    .out_position (position[7]),
    .out_settings (settings[7]),
    .out_data     (data[7]),
    .overflow     (stage_overflow[6])
  );

  butterfly_stage #(
    .DELAY_LOG2     (4),
    .POSITION_WIDTH (5),
    .SETTINGS_WIDTH (7),
    .SHIFT_INDEX    (4)
  ) u_stage_5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[7]),
    .in_first     (first[7]),
    .in_position  (position[7]),
    .in_settings  (settings[7]),
    .in_data      (data[7]),
    .out_valid    (valid[8]),
    .out_first    (first[8]),
    .out_position (position[8]),
    .out_settings (settings[8]),
    .out_data     (data[8]),
    .overflow     (stage_overflow[7]),
    .delay_write  (delay_write[4]),
    .delay_read   (delay_read[4])
  );

  // Delay lines 1 to 16
  for (genvar i = 0; i < 5; i++) begin : g_delay
    register_delay_line #(
      .DELAY (1 << i)
    ) u_line (
      .clk      (clk),
      .in_data  (delay_write[i]),
      .out_data (delay_read[i])
    );
  end

  // Register the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_channel <= '0;
      overflow <= 1'b0;
    end else begin
      out_valid <= valid[8];
      out_first <= first[8];
      if (first[8]) begin
        out_channel <= settings[8][6:5];
      end
      overflow <= |stage_overflow;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= data[8];
  end

endmodule
