// Overlap buffer

module overlap_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        stream_alive,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_data
);

  localparam int BLOCK_LENGTH = 256;
  localparam int NEW_SAMPLES  = 192;

  logic [8:0]  write_address;
  logic [8:0]  block_base;
  logic [9:0]  sample_count;
  logic        read_enable;
  logic        read_first;
  logic [8:0]  read_address;
  logic [7:0]  read_position;
  logic        read_ending;
  logic        block_start;
  logic [9:0]  count_after_write;
  logic        fetch_valid;
  logic        fetch_first;
  logic [31:0] rdata;

  // Write every sample at the running address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (in_valid) begin
      write_address <= write_address + 9'd1;
    end
  end

  // Start a block once all its samples are in and the previous read is ending
  assign read_ending       = read_enable && (read_position == 8'(BLOCK_LENGTH - 1));
  assign block_start       = stream_alive && (sample_count >= 10'(BLOCK_LENGTH)) && (!read_enable || read_ending);
  assign count_after_write = sample_count + {9'd0, in_valid};

  // Track the block being collected, abandoned while the digitizer side is down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_base   <= '0;
      sample_count <= '0;
    end else if (!stream_alive) begin
      block_base   <= write_address + {8'd0, in_valid};
      sample_count <= '0;
    end else if (block_start) begin
      block_base   <= block_base + 9'(NEW_SAMPLES);
      sample_count <= count_after_write - 10'(NEW_SAMPLES);
    end else begin
      sample_count <= count_after_write;
    end
  end

  // Read 256 consecutive samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable   <= 1'b0;
      read_first    <= 1'b0;
      read_address  <= '0;
      read_position <= '0;
    end else if (block_start) begin
      read_enable   <= 1'b1;
      read_first    <= 1'b1;
      read_address  <= block_base;
      read_position <= '0;
    end else if (read_enable) begin
      read_enable   <= !read_ending;
      read_first    <= 1'b0;
      read_address  <= read_address + 9'd1;
      read_position <= read_position + 8'd1;
    end
  end

  sram_2p_512x32 u_buffer (
    .clk          (clk),
    .write_enable (in_valid),
    .write_addr   (write_address),
    .wdata        (in_data),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .rdata        (rdata)
  );

  // Follow the read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      out_valid   <= 1'b0;
      out_first   <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      fetch_first <= read_first;
      out_valid   <= fetch_valid;
      out_first   <= fetch_first;
    end
  end

  // Register the read data right at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= rdata;
    end
  end

endmodule
