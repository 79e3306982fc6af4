// Forward FFT, 256 points

module forward_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  input  logic [7:0]  shift,
  output logic        out_valid,
  output logic        out_last,
  output logic [7:0]  out_index,
  output logic [31:0] out_data,
  output logic        overflow
);

  // Stage boundaries: index 0 is the input register, index 11 the last stage
  logic        valid [12];
  logic        first [12];
  logic [7:0]  position [12];
  logic [7:0]  settings [12];
  logic [31:0] data [12];
  logic [10:0] stage_overflow;

  logic [31:0] delay_write [8];
  logic [31:0] delay_read [8];

  logic        memory_write [2];
  logic [5:0]  memory_address [2];
  logic [63:0] memory_wdata [2];
  logic [63:0] memory_rdata [2];

  // Register the input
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
        settings[0] <= shift;
      end else begin
        position[0] <= position[0] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    data[0] <= in_data;
  end

  // Stages 1 and 2 with their twiddles
  butterfly_stage #(
    .DELAY_LOG2  (7),
    .SHIFT_INDEX (0)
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
    .DELAY_LOG2   (6),
    .SHIFT_INDEX  (1),
    .ROTATION     (-1),
    .ROTATION_BIT (7)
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

  twiddle_stage u_twiddle_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[2]),
    .in_first     (first[2]),
    .in_settings  (settings[2]),
    .in_data      (data[2]),
    .twiddle      (fft_twiddles::forward_256(position[2])),
    .bypass       (1'b0),
    .out_valid    (valid[3]),
    .out_first    (first[3]),
    .out_position (position[3]),
    .out_settings (settings[3]),
    .out_data     (data[3]),
    .overflow     (stage_overflow[2])
  );

  // Stages 3 and 4 with their twiddles
  butterfly_stage #(
    .DELAY_LOG2  (5),
    .SHIFT_INDEX (2)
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

  butterfly_stage #(
    .DELAY_LOG2   (4),
    .SHIFT_INDEX  (3),
    .ROTATION     (-1),
    .ROTATION_BIT (5)
  ) u_stage_4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[4]),
    .in_first     (first[4]),
    .in_position  (position[4]),
    .in_settings  (settings[4]),
    .in_data      (data[4]),
    .out_valid    (valid[5]),
    .out_first    (first[5]),
    .out_position (position[5]),
    .out_settings (settings[5]),
    .out_data     (data[5]),
    .overflow     (stage_overflow[4]),
    .delay_write  (delay_write[3]),
    .delay_read   (delay_read[3])
  );

  twiddle_stage u_twiddle_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[5]),
    .in_first     (first[5]),
    .in_settings  (settings[5]),
    .in_data      (data[5]),
    .twiddle      (fft_twiddles::forward_64(position[5][5:0])),
    .bypass       (1'b0),
    .out_valid    (valid[6]),
    .out_first    (first[6]),
    .out_position (position[6]),
    .out_settings (settings[6]),
    .out_data     (data[6]),
    .overflow     (stage_overflow[5])
  );

  // Stages 5 and 6 with their twiddles
  butterfly_stage #(
    .DELAY_LOG2  (3),
    .SHIFT_INDEX (4)
  ) u_stage_5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[6]),
    .in_first     (first[6]),
    .in_position  (position[6]),
    .in_settings  (settings[6]),
    .in_data      (data[6]),
    .out_valid    (valid[7]),
    .out_first    (first[7]),
    .out_position (position[7]),
    .out_settings (settings[7]),
    .out_data     (data[7]),
    .overflow     (stage_overflow[6]),
    .delay_write  (delay_write[4]),
    .delay_read   (delay_read[4])
  );

  butterfly_stage #(
    .DELAY_LOG2   (2),
    .SHIFT_INDEX  (5),
    .ROTATION     (-1),
    .ROTATION_BIT (3)
  ) u_stage_6 (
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
    .delay_write  (delay_write[5]),
    .delay_read   (delay_read[5])
  );

  twiddle_stage u_twiddle_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[8]),
    .in_first     (first[8]),
    .in_settings  (settings[8]),
    .in_data      (data[8]),
    .twiddle      (fft_twiddles::forward_16(position[8][3:0])),
    .bypass       (1'b0),
    .out_valid    (valid[9]),
    .out_first    (first[9]),
    .out_position (position[9]),
    .out_settings (settings[9]),
    .out_data     (data[9]),
    .overflow     (stage_overflow[8])
  );

  // Stages 7 and 8
  butterfly_stage #(
    .DELAY_LOG2  (1),
    .SHIFT_INDEX (6)
  ) u_stage_7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[9]),
    .in_first     (first[9]),
    .in_position  (position[9]),
    .in_settings  (settings[9]),
    .in_data      (data[9]),
    .out_valid    (valid[10]),
    .out_first    (first[10]),
    .out_position (position[10]),
    .out_settings (settings[10]),
    .out_data     (data[10]),
    .overflow     (stage_overflow[9]),
    .delay_write  (delay_write[6]),
    .delay_read   (delay_read[6])
  );

  butterfly_stage #(
    .DELAY_LOG2   (0),
    .SHIFT_INDEX  (7),
    .ROTATION     (-1),
    .ROTATION_BIT (1)
  ) u_stage_8 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[10]),
    .in_first     (first[10]),
    .in_position  (position[10]),
    .in_settings  (settings[10]),
    .in_data      (data[10]),
    .out_valid    (valid[11]),
    .out_first    (first[11]),
    .out_position (position[11]),
    .out_settings (settings[11]),
    .out_data     (data[11]),
    .overflow     (stage_overflow[10]),
    .delay_write  (delay_write[7]),
    .delay_read   (delay_read[7])
  );

  // Delay lines 128 and 64 in SRAM
  for (genvar i = 0; i < 2; i++) begin : g_memory_control
    sram_delay_control #(
      .DELAY (128 >> i)
    ) u_control (
      .clk            (clk),
      .rst_n          (rst_n),
      .write_data     (delay_write[i]),
      .read_data      (delay_read[i]),
      .memory_write   (memory_write[i]),
      .memory_address (memory_address[i]),
      .memory_wdata   (memory_wdata[i]),
      .memory_rdata   (memory_rdata[i])
    );
  end

  sram_1p_64x64 u_delay_128 (
    .clk    (clk),
    .enable (1'b1),
    .write  (memory_write[0]),
    .addr   (memory_address[0]),
    .wdata  (memory_wdata[0]),
    .wmask  ({64{1'b1}}),
    .rdata  (memory_rdata[0])
  );

  sram_1p_64x64 u_delay_64 (
    .clk    (clk),
    .enable (1'b1),
    .write  (memory_write[1]),
    .addr   (memory_address[1]),
    .wdata  (memory_wdata[1]),
    .wmask  ({64{1'b1}}),
    .rdata  (memory_rdata[1])
  );

  // Delay lines 32 to 1 in registers
  for (genvar i = 2; i < 8; i++) begin : g_register_delay
    register_delay_line #(
      .DELAY (128 >> i)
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
      out_last <= 1'b0;
      out_index <= '0;
      overflow <= 1'b0;
    end else begin
      out_valid <= valid[11];
      out_last <= valid[11] && (position[11] == 8'd255);
      for (int i = 0; i < 8; i++) begin
        out_index[i] <= position[11][7-i];
      end
      overflow <= |stage_overflow;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= data[11];
  end

endmodule
