// Stream output

module stream_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  group_id,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [1:0]  in_channel,
  input  logic [31:0] in_data,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tid,
  output logic        m_axis_tlast
);

  logic [4:0] next_sample;
  logic [4:0] sample;
  logic       keep;

  // Number the samples of each frame
  assign sample = in_first ? 5'd0 : next_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sample <= 5'd0;
    end else if (in_valid) begin
      next_sample <= sample + 5'd1;
    end
  end

  // Drop y[0] to y[3] and y[28] to y[31]
  assign keep = in_valid && sample >= 5'd4 && sample <= 5'd27;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 32'd0;
      m_axis_tid <= 4'd0;
      m_axis_tlast <= 1'b0;
    end else if (keep) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= in_data;
      m_axis_tid <= {group_id, in_channel};
      m_axis_tlast <= sample == 5'd27;
    end else begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 32'd0;
      m_axis_tid <= 4'd0;
      m_axis_tlast <= 1'b0;
    end
  end

endmodule
