// Weight memory

module weight_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_start,
  input  logic        control_page,
  input  logic        datapath_read,
  input  logic [6:0]  datapath_addr,
  input  logic        cfg_request,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_grant,
  output logic        active_page,
  output logic [15:0] weight
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [15:0] macro_wdata;
  logic [15:0] macro_rdata;

  // Take the page at the start of a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_page <= 1'b0;
    end else if (block_start) begin
      active_page <= control_page;
    end
  end

  // Give the datapath priority
  assign cfg_grant = cfg_request & !datapath_read;

  // Macro pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_addr <= 8'd0;
    end else if (datapath_read) begin
      macro_enable <= 1'b1;
      macro_write <= 1'b0;
      macro_addr <= {active_page, datapath_addr};
    end else begin
      macro_enable <= cfg_request;
      macro_write <= cfg_request & cfg_write;
      macro_addr <= cfg_addr;
    end
  end

  always_ff @(posedge clk) begin
    macro_wdata <= cfg_wdata;
  end

  sram_1p_256x16 u_weights (
    .clk    (clk),
    .enable (macro_enable),
    .write  (macro_write),
    .addr   (macro_addr),
    .wdata  (macro_wdata),
    .rdata  (macro_rdata)
  );

  // Read register at the macro pins
  always_ff @(posedge clk) begin
    weight <= macro_rdata;
  end

endmodule
