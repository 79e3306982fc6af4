// Channel group partition

module channel_group (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  group_id,
  input  logic        bin_valid,
  input  logic        bin_last,
  input  logic [7:0]  bin_index,
  input  logic [31:0] bin_data,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_hold,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tid,
  output logic        m_axis_tlast,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic        capture_clk;
  logic        capture_busy;
  logic        datapath_clk;
  logic        datapath_busy;
  logic [1:0]  write_enable;
  logic [5:0]  write_addr;
  logic        write_half;
  logic [31:0] write_data;
  logic        write_bank;
  logic        block_done;
  logic [4:0]  control_shift;
  logic        control_page;
  logic [4:0]  block_shift;
  logic        active_page;
  logic        weight_read;
  logic [6:0]  weight_read_addr;
  logic        weight_request;
  logic        weight_grant;
  logic [15:0] weight;
  logic        read_valid;
  logic        read_first;
  logic [1:0]  read_channel;
  logic [31:0] read_data;
  logic        weighted_valid;
  logic        weighted_first;
  logic [1:0]  weighted_channel;
  logic [31:0] weighted_data;
  logic        weighting_overflow;
  logic        ifft_valid;
  logic        ifft_first;
  logic [1:0]  ifft_channel;
  logic [31:0] ifft_data;
  logic        ifft_overflow;
  logic        overflow_event;

  // Scan is inserted by the flow
  assign scan_out = 16'd0;

  // Clock gates
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (bin_valid | capture_busy),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Capture
  bin_capture u_bin_capture (
    .clk          (capture_clk),
    .rst_n        (rst_n),
    .group_id     (group_id),
    .bin_valid    (bin_valid),
    .bin_last     (bin_last),
    .bin_index    (bin_index),
    .bin_data     (bin_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_half   (write_half),
    .write_data   (write_data),
    .write_bank   (write_bank),
    .block_done   (block_done),
    .busy         (capture_busy)
  );

  // Banks and read side
  transpose_bank u_transpose_bank (
    .clk              (clk),
    .datapath_clk     (datapath_clk),
    .rst_n            (rst_n),
    .write_enable     (write_enable),
    .write_addr       (write_addr),
    .write_half       (write_half),
    .write_data       (write_data),
    .write_bank       (write_bank),
    .block_done       (block_done),
    .control_shift    (control_shift),
    .sample_left      (ifft_valid),
    .weight_read      (weight_read),
    .weight_read_addr (weight_read_addr),
    .block_shift      (block_shift),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_channel     (read_channel),
    .read_data        (read_data),
    .datapath_busy    (datapath_busy)
  );

  weight_memory u_weight_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .block_start   (block_done),
    .control_page  (control_page),
    .datapath_read (weight_read),
    .datapath_addr (weight_read_addr),
    .cfg_request   (weight_request),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr[7:0]),
    .cfg_wdata     (cfg_wdata[15:0]),
    .cfg_grant     (weight_grant),
    .active_page   (active_page),
    .weight        (weight)
  );

  // Weighting, inverse FFT and output
  bin_weighting u_bin_weighting (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .in_valid    (read_valid),
    .in_first    (read_first),
    .in_channel  (read_channel),
    .in_data     (read_data),
    .weight      (weight),
    .out_valid   (weighted_valid),
    .out_first   (weighted_first),
    .out_channel (weighted_channel),
    .out_data    (weighted_data),
    .overflow    (weighting_overflow)
  );

  inverse_fft u_inverse_fft (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .in_valid    (weighted_valid),
    .in_first    (weighted_first),
    .in_channel  (weighted_channel),
    .in_data     (weighted_data),
    .shift       (block_shift),
    .out_valid   (ifft_valid),
    .out_first   (ifft_first),
    .out_channel (ifft_channel),
    .out_data    (ifft_data),
    .overflow    (ifft_overflow)
  );

  stream_output u_stream_output (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .group_id      (group_id),
    .in_valid      (ifft_valid),
    .in_first      (ifft_first),
    .in_channel    (ifft_channel),
    .in_data       (ifft_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast)
  );

  assign overflow_event = weighting_overflow | ifft_overflow;

  // Registers
  group_registers u_group_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .group_id       (group_id),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_hold       (cfg_hold),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .active_page    (active_page),
    .overflow_event (overflow_event),
    .control_shift  (control_shift),
    .control_page   (control_page),
    .weight_request (weight_request),
    .weight_grant   (weight_grant),
    .weight_rdata   (weight)
  );

endmodule
