// Channelizer top level

module channelizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        dig_clk,
  input  logic        dig_rst_n,
  input  logic        dig_valid,
  input  logic [15:0] dig_i,
  input  logic [15:0] dig_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        m_axis0_tvalid,
  output logic [31:0] m_axis0_tdata,
  output logic        m_axis0_tlast,
  output logic [3:0]  m_axis0_tid,
  output logic        m_axis1_tvalid,
  output logic [31:0] m_axis1_tdata,
  output logic        m_axis1_tlast,
  output logic [3:0]  m_axis1_tid,
  output logic        m_axis2_tvalid,
  output logic [31:0] m_axis2_tdata,
  output logic        m_axis2_tlast,
  output logic [3:0]  m_axis2_tid,
  output logic        m_axis3_tvalid,
  output logic [31:0] m_axis3_tdata,
  output logic        m_axis3_tlast,
  output logic [3:0]  m_axis3_tid,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [87:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [87:0] scan_out
);

  // The core reset also feeds the partition reset pipeline as data
  /* verilator lint_off SYNCASYNCNET */
  logic             core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             group_rst_n;
  logic             axi_rst_n;
  logic             digitizer_rst_n;
  logic             core_reset_warning;

  logic             sample_valid;
  logic [31:0]      sample_data;
  logic             stream_alive;
  logic [15:0]      drop_count;

  logic             fft_in_valid;
  logic             fft_in_first;
  logic [31:0]      fft_in_data;
  logic [7:0]       fft_shift;
  logic             fft_out_valid;
  logic             fft_out_last;
  logic [7:0]       fft_out_index;
  logic [31:0]      fft_out_data;
  logic             fft_overflow;

  logic [3:0]       bin_valid;
  logic [3:0]       bin_last;
  logic [3:0][7:0]  bin_index;
  logic [3:0][31:0] bin_data;

  logic [4:0]       cfg_req;
  logic             cfg_write;
  logic [8:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [4:0]       cfg_ack;
  logic [4:0][31:0] cfg_rdata;

  // Resets
  reset_control u_reset_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axi_aclk         (s_axi_aclk),
    .s_axi_aresetn      (s_axi_aresetn),
    .dig_clk            (dig_clk),
    .dig_rst_n          (dig_rst_n),
    .scan_mode          (scan_mode),
    .core_rst_n         (core_rst_n),
    .group_rst_n        (group_rst_n),
    .axi_rst_n          (axi_rst_n),
    .digitizer_rst_n    (digitizer_rst_n),
    .core_reset_warning (core_reset_warning)
  );

  // Sample path
  sample_fifo u_sample_fifo (
    .dig_clk      (dig_clk),
    .dig_rst_n    (digitizer_rst_n),
    .dig_valid    (dig_valid),
    .dig_i        (dig_i),
    .dig_q        (dig_q),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .out_valid    (sample_valid),
    .out_data     (sample_data),
    .stream_alive (stream_alive),
    .drop_count   (drop_count)
  );

  overlap_buffer u_overlap_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (sample_valid),
    .in_data      (sample_data),
    .stream_alive (stream_alive),
    .out_valid    (fft_in_valid),
    .out_first    (fft_in_first),
    .out_data     (fft_in_data)
  );

  forward_fft u_forward_fft (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (fft_in_valid),
    .in_first  (fft_in_first),
    .in_data   (fft_in_data),
    .shift     (fft_shift),
    .out_valid (fft_out_valid),
    .out_last  (fft_out_last),
    .out_index (fft_out_index),
    .out_data  (fft_out_data),
    .overflow  (fft_overflow)
  );

  bin_broadcast u_bin_broadcast (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (fft_out_valid),
    .in_last   (fft_out_last),
    .in_index  (fft_out_index),
    .in_data   (fft_out_data),
    .bin_valid (bin_valid),
    .bin_last  (bin_last),
    .bin_index (bin_index),
    .bin_data  (bin_data)
  );

  // Register access
  axi_slave u_axi_slave (
    .clk           (s_axi_aclk),
    .rst_n         (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr[15:2]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr[15:2]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_reset    (core_reset_warning),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // Reset these with the partitions, so an access finished before the warning still stands
  control_registers u_control_registers (
    .clk          (clk),
    .rst_n        (group_rst_n),
    .cfg_req      (cfg_req[4]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr[1:0]),
    .cfg_wdata    (cfg_wdata[7:0]),
    .cfg_hold     (core_reset_warning),
    .cfg_ack      (cfg_ack[4]),
    .cfg_rdata    (cfg_rdata[4]),
    .fft_shift    (fft_shift),
    .fft_overflow (fft_overflow),
    .block_start  (fft_in_valid && fft_in_first),
    .drop_count   (drop_count)
  );

  // Partitions
  channel_group u_group0 (
    .clk           (clk),
    .rst_n         (group_rst_n),
    .group_id      (2'd0),
    .bin_valid     (bin_valid[0]),
    .bin_last      (bin_last[0]),
    .bin_index     (bin_index[0]),
    .bin_data      (bin_data[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_hold      (core_reset_warning),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .m_axis_tvalid (m_axis0_tvalid),
    .m_axis_tdata  (m_axis0_tdata),
    .m_axis_tid    (m_axis0_tid),
    .m_axis_tlast  (m_axis0_tlast),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[39:24]),
    .scan_out      (scan_out[39:24])
  );

  channel_group u_group1 (
    .clk           (clk),
    .rst_n         (group_rst_n),
    .group_id      (2'd1),
    .bin_valid     (bin_valid[1]),
    .bin_last      (bin_last[1]),
    .bin_index     (bin_index[1]),
    .bin_data      (bin_data[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_hold      (core_reset_warning),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .m_axis_tvalid (m_axis1_tvalid),
    .m_axis_tdata  (m_axis1_tdata),
    .m_axis_tid    (m_axis1_tid),
    .m_axis_tlast  (m_axis1_tlast),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[55:40]),
    .scan_out      (scan_out[55:40])
  );

  channel_group u_group2 (
    .clk           (clk),
    .rst_n         (group_rst_n),
    .group_id      (2'd2),
    .bin_valid     (bin_valid[2]),
    .bin_last      (bin_last[2]),
    .bin_index     (bin_index[2]),
    .bin_data      (bin_data[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_hold      (core_reset_warning),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .m_axis_tvalid (m_axis2_tvalid),
    .m_axis_tdata  (m_axis2_tdata),
    .m_axis_tid    (m_axis2_tid),
    .m_axis_tlast  (m_axis2_tlast),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[71:56]),
    .scan_out      (scan_out[71:56])
  );

  channel_group u_group3 (
    .clk           (clk),
    .rst_n         (group_rst_n),
    .group_id      (2'd3),
    .bin_valid     (bin_valid[3]),
    .bin_last      (bin_last[3]),
    .bin_index     (bin_index[3]),
    .bin_data      (bin_data[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_hold      (core_reset_warning),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .m_axis_tvalid (m_axis3_tvalid),
    .m_axis_tdata  (m_axis3_tdata),
    .m_axis_tid    (m_axis3_tid),
    .m_axis_tlast  (m_axis3_tlast),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[87:72]),
    .scan_out      (scan_out[87:72])
  );

  // Leave the top chains open until the flow stitches them
  assign scan_out[23:0] = '0;

endmodule
