// Bin capture

module bin_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  group_id,
  input  logic        bin_valid,
  input  logic        bin_last,
  input  logic [7:0]  bin_index,
  input  logic [31:0] bin_data,
  output logic [1:0]  write_enable,
  output logic [5:0]  write_addr,
  output logic        write_half,
  output logic [31:0] write_data,
  output logic        write_bank,
  output logic        block_done,
  output logic        busy
);

  logic        edge_valid;
  logic        edge_last;
  logic [7:0]  edge_index;
  logic [31:0] edge_data;
  logic [7:0]  relative_index;
  logic        in_window;

  // Edge registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_last <= 1'b0;
    end else begin
      edge_valid <= bin_valid;
      edge_last <= bin_valid & bin_last;
    end
  end

  always_ff @(posedge clk) begin
    edge_index <= bin_index;
    edge_data <= bin_data;
  end

  // Place the bin in the window of 80
  assign relative_index = edge_index - {group_id, 6'd0} + 8'd16;
  assign in_window = edge_valid & (relative_index < 8'd80);

  // Bank write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
      write_bank <= 1'b0;
      block_done <= 1'b0;
    end else begin
      write_enable[0] <= in_window & !write_bank;
      write_enable[1] <= in_window & write_bank;
      block_done <= edge_valid & edge_last;
      if (edge_valid && edge_last) begin
        write_bank <= !write_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= relative_index[6:1];
    write_half <= relative_index[0];
    write_data <= edge_data;
  end

  // Keep the gate open until the write register is idle
  assign busy = edge_valid | (|write_enable) | block_done;

endmodule
