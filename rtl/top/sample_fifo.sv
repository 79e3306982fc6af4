// Digitizer sample FIFO

module sample_fifo (
  input  logic        dig_clk,
  input  logic        dig_rst_n,
  input  logic        dig_valid,
  input  logic [15:0] dig_i,
  input  logic [15:0] dig_q,
  input  logic        clk,
  input  logic        rst_n,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        stream_alive,
  output logic [15:0] drop_count
);

  function automatic logic [4:0] pointer_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] count_to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] gray_to_count(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic        input_valid;
  logic [31:0] input_data;
  logic        dig_alive;
  logic        core_alive_dig;
  logic [4:0]  read_gray_dig;
  logic [4:0]  write_count;
  logic [4:0]  write_gray;
  logic        full;
  logic        write_enable;
  logic [31:0] storage [16];
  logic [15:0] drop_gray;

  logic        dig_alive_core;
  logic        core_alive;
  logic        read_open;
  logic [4:0]  write_gray_core;
  logic [4:0]  read_count;
  logic [4:0]  read_gray;
  logic        read_enable;
  logic [15:0] drop_gray_core;

  // Register the stream at the pins
  always_ff @(posedge dig_clk or negedge dig_rst_n) begin
    if (!dig_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dig_valid;
    end
  end

  always_ff @(posedge dig_clk) begin
    input_data <= {dig_q, dig_i};
  end

  // Flag the digitizer side out of reset
  always_ff @(posedge dig_clk or negedge dig_rst_n) begin
    if (!dig_rst_n) begin
      dig_alive <= 1'b0;
    end else begin
      dig_alive <= 1'b1;
    end
  end

  // Bring the core flag and read pointer into dig_clk
  bit_synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_alive_sync (
    .clk   (dig_clk),
    .rst_n (dig_rst_n),
    .in    (core_alive),
    .out   (core_alive_dig)
  );

  // Use one stage more than the flag, so a pointer jump never arrives ahead of it
  bit_synchronizer #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_read_pointer_sync (
    .clk   (dig_clk),
    .rst_n (dig_rst_n),
    .in    (read_gray),
    .out   (read_gray_dig)
  );

  // Write while the core side is alive
  assign full         = (write_gray == {~read_gray_dig[4:3], read_gray_dig[2:0]});
  assign write_enable = input_valid && core_alive_dig && !full;

  always_ff @(posedge dig_clk or negedge dig_rst_n) begin
    if (!dig_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (!core_alive_dig) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (write_enable) begin
      write_count <= write_count + 5'd1;
      write_gray  <= pointer_to_gray(write_count + 5'd1);
    end
  end

  always_ff @(posedge dig_clk) begin
    if (write_enable) begin
      storage[write_count[3:0]] <= input_data;
    end
  end

  // Count dropped samples in Gray code
  always_ff @(posedge dig_clk or negedge dig_rst_n) begin
    if (!dig_rst_n) begin
      drop_gray <= '0;
    end else if (input_valid && !write_enable) begin
      drop_gray <= count_to_gray(gray_to_count(drop_gray) + 16'd1);
    end
  end

  // Bring the digitizer flag, write pointer and drop count into core_clk
  bit_synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_dig_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (dig_alive),
    .out   (dig_alive_core)
  );

  bit_synchronizer #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (write_gray),
    .out   (write_gray_core)
  );

  // Use one stage more than the flag and read 0 while it is low, because the
  // digitizer reset clears the count's bits one by one, not as a Gray step
  bit_synchronizer #(
    .WIDTH  (16),
    .STAGES (3)
  ) u_drop_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (drop_gray),
    .out   (drop_gray_core)
  );

  assign drop_count   = dig_alive_core ? gray_to_count(drop_gray_core) : '0;
  assign stream_alive = dig_alive_core;

  // Flag the core side alive for the write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= dig_alive_core;
    end
  end

  // Close reads as soon as the digitizer flag falls, because the write pointer may be in flight
  assign read_open   = core_alive && dig_alive_core;
  assign read_enable = read_open && (read_gray != write_gray_core);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (!read_open) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (read_enable) begin
      read_count <= read_count + 5'd1;
      read_gray  <= pointer_to_gray(read_count + 5'd1);
    end
  end

  // Register the word read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= read_enable;
      if (read_enable) begin
        out_data <= storage[read_count[3:0]];
      end
    end
  end

endmodule
