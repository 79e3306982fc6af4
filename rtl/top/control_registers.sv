// Core-domain control registers

module control_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_addr,
  input  logic [7:0]  cfg_wdata,
  input  logic        cfg_hold,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [7:0]  fft_shift,
  input  logic        fft_overflow,
  input  logic        block_start,
  input  logic [15:0] drop_count
);

  localparam logic [1:0] FFT_CONTROL = 2'd0;
  localparam logic [1:0] FFT_STATUS  = 2'd1;
  localparam logic [1:0] DROP_COUNT  = 2'd2;
  localparam logic [1:0] BLOCK_COUNT = 2'd3;

  logic        access;
  logic        overflow;
  logic [31:0] block_count;
  logic        clear_overflow;
  logic [31:0] read_value;

  assign access         = cfg_req && !cfg_ack && !cfg_hold;
  assign clear_overflow = access && cfg_write && (cfg_addr == FFT_STATUS) && cfg_wdata[0];

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (!cfg_hold) begin
      if (access) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Shift setting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_shift <= 8'hff;
    end else if (access && cfg_write && (cfg_addr == FFT_CONTROL)) begin
      fft_shift <= cfg_wdata[7:0];
    end
  end

  // Keep the overflow flag set when it is raised and cleared together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (fft_overflow) begin
      overflow <= 1'b1;
    end else if (clear_overflow) begin
      overflow <= 1'b0;
    end
  end

  // Count blocks started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
    end else if (block_start) begin
      block_count <= block_count + 32'd1;
    end
  end

  // Read data
  always_comb begin
    case (cfg_addr)
      FFT_CONTROL: read_value = {24'd0, fft_shift};
      FFT_STATUS:  read_value = {31'd0, overflow};
      DROP_COUNT:  read_value = {16'd0, drop_count};
      BLOCK_COUNT: read_value = block_count;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (access && !cfg_write) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
