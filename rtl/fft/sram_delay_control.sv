// SRAM delay line control

module sram_delay_control #(
  parameter int DELAY = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        memory_write,
  output logic [5:0]  memory_address,
  output logic [63:0] memory_wdata,
  input  logic [63:0] memory_rdata
);

  // A word is written D-5 cycles before it is read, with D/2-2 writes in between
  localparam logic [5:0] READ_OFFSET = 6'(DELAY / 2 - 2);

  logic        write_cycle;
  logic [63:0] write_word;
  logic [63:0] read_word;
  logic [63:0] held_word;

  // Alternate write and read cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cycle <= 1'b0;
      memory_address <= '0;
    end else begin
      write_cycle <= !write_cycle;
      if (write_cycle) begin
        memory_address <= memory_address + 6'd1 - READ_OFFSET;
      end else begin
        memory_address <= memory_address + READ_OFFSET;
      end
    end
  end

  assign memory_write = write_cycle;

  // Collect two samples per word
  always_ff @(posedge clk) begin
    if (write_cycle) begin
      write_word[31:0] <= write_data;
    end else begin
      write_word[63:32] <= write_data;
    end
  end

  assign memory_wdata = write_word;

  // Register the read port at the macro pins
  always_ff @(posedge clk) begin
    read_word <= memory_rdata;
  end

  // Hold the word over its two output cycles
  always_ff @(posedge clk) begin
    if (!write_cycle) begin
      held_word <= read_word;
    end
  end

  assign read_data = write_cycle ? held_word[31:0] : held_word[63:32];

endmodule
