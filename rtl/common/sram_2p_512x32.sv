// Two-port 512x32 SRAM, port A writes and port B reads

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata
);

  logic [31:0] unused_a_dout;

  // BIST inputs are tied off and A_DLY, B_DLY are tied high, as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        (32'hffffffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
