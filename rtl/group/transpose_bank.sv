// Transpose banks and read sequencer

module transpose_bank (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,
  input  logic [1:0]  write_enable,
  input  logic [5:0]  write_addr,
  input  logic        write_half,
  input  logic [31:0] write_data,
  input  logic        write_bank,
  input  logic        block_done,
  input  logic [4:0]  control_shift,
  input  logic        sample_left,
  output logic        weight_read,
  output logic [6:0]  weight_read_addr,
  output logic [4:0]  block_shift,
  output logic        read_valid,
  output logic        read_first,
  output logic [1:0]  read_channel,
  output logic [31:0] read_data,
  output logic        datapath_busy
);

  logic        reading;
  logic [6:0]  read_count;
  logic        read_bank;
  logic [4:0]  position;
  logic [6:0]  window_index;
  logic [1:0]  read_enable;
  logic [5:0]  read_addr;
  logic        issue_half;
  logic        issue_first;
  logic [1:0]  issue_channel;
  logic [8:0]  in_flight;
  logic        draining;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [5:0]  bank_addr [2];
  logic [63:0] bank_wdata;
  logic [63:0] bank_wmask;
  logic [63:0] bank_rdata [2];
  logic [63:0] bank_rdata_q [2];
  logic        macro_valid;
  logic        macro_first;
  logic        macro_half;
  logic        macro_bank;
  logic [1:0]  macro_channel;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_half;
  logic        capture_bank;
  logic [1:0]  capture_channel;

  // Read sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= 7'd0;
      read_bank <= 1'b0;
      block_shift <= 5'd0;
    end else if (block_done) begin
      reading <= 1'b1;
      read_count <= 7'd0;
      read_bank <= !write_bank;
      block_shift <= control_shift;
    end else if (reading) begin
      read_count <= read_count + 7'd1;
      if (read_count == 7'd127) begin
        reading <= 1'b0;
      end
    end
  end

  // Bit-reverse the IFFT input position and move DC to the window centre
  assign position = {!read_count[0], read_count[1], read_count[2], read_count[3], read_count[4]};
  assign window_index = {read_count[6:5], 4'd0} + {2'd0, position};

  // Bank read register
  // The weight macro is addressed one cycle after the bank because the bank data passes the extra half-word select register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      weight_read <= 1'b0;
    end else begin
      read_enable[0] <= reading & !read_bank;
      read_enable[1] <= reading & read_bank;
      weight_read <= reading;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= 6'd0;
      issue_half <= 1'b0;
      issue_first <= 1'b0;
      issue_channel <= 2'd0;
      weight_read_addr <= 7'd0;
    end else begin
      read_addr <= window_index[6:1];
      issue_half <= window_index[0];
      issue_first <= read_count[4:0] == 5'd0;
      issue_channel <= read_count[6:5];
      weight_read_addr <= {read_count[6:5], position};
    end
  end

  // Bank pins
  // A read and a write never meet on one bank, because blocks arrive at least 256 cycles apart and a read takes 128.
  assign bank_wdata = {write_data, write_data};
  assign bank_wmask = write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_enable[bank] = write_enable[bank] | read_enable[bank];
    assign bank_write[bank] = write_enable[bank];
    assign bank_addr[bank] = write_enable[bank] ? write_addr : read_addr;
  end

  sram_1p_64x64 u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata),
    .wmask  (bank_wmask),
    .rdata  (bank_rdata[0])
  );

  sram_1p_64x64 u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata),
    .wmask  (bank_wmask),
    .rdata  (bank_rdata[1])
  );

  // Follow each read through the macro
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      macro_valid <= |read_enable;
      capture_valid <= macro_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    macro_first <= issue_first;
    macro_half <= issue_half;
    macro_bank <= read_enable[1];
    macro_channel <= issue_channel;
    capture_first <= macro_first;
    capture_half <= macro_half;
    capture_bank <= macro_bank;
    capture_channel <= macro_channel;
  end

  // Read registers at the macro pins
  always_ff @(posedge datapath_clk) begin
    bank_rdata_q[0] <= bank_rdata[0];
    bank_rdata_q[1] <= bank_rdata[1];
  end

  // Select the bank and the half word
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= capture_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    read_first <= capture_first;
    read_channel <= capture_channel;
    if (capture_half) begin
      read_data <= bank_rdata_q[capture_bank][63:32];
    end else begin
      read_data <= bank_rdata_q[capture_bank][31:0];
    end
  end

  // Count samples between the first read and the stream output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 9'd0;
    end else begin
      in_flight <= in_flight + {8'd0, reading} - {8'd0, sample_left};
    end
  end

  // Keep the gate open until the last sample has left the stream output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else begin
      draining <= reading | (in_flight != 9'd0);
    end
  end

  assign datapath_busy = reading | draining;

endmodule
