// Reset control

module reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aclk,
  input  logic s_axi_aresetn,
  input  logic dig_clk,
  input  logic dig_rst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic group_rst_n,
  output logic axi_rst_n,
  output logic digitizer_rst_n,
  output logic core_reset_warning
);

  logic [3:0] group_delay;
  logic       group_released;

  // Synchronize each domain reset
  reset_synchronizer #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer #(
    .ASYNC_ASSERT (1'b0)
  ) u_axi_sync (
    .clk       (s_axi_aclk),
    .rst_n_in  (s_axi_aresetn),
    .scan_mode (scan_mode),
    .rst_n_out (axi_rst_n)
  );

  reset_synchronizer #(
    .ASYNC_ASSERT (1'b1)
  ) u_digitizer_sync (
    .clk       (dig_clk),
    .rst_n_in  (dig_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (digitizer_rst_n)
  );

  // Delay the partition reset by four cycles
  always_ff @(posedge clk) begin
    group_delay    <= {group_delay[2:0], core_rst_n};
    group_released <= group_delay[3];
  end

  // Take the port in scan mode so that a shifted pattern never resets the partitions
  assign group_rst_n = scan_mode ? rst_n : group_delay[3];

  // Warn from the core reset until one cycle after the partitions leave reset
  assign core_reset_warning = !(core_rst_n && (&group_delay) && group_released);

endmodule
