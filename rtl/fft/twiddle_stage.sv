// FFT twiddle stage

module twiddle_stage #(
  parameter int POSITION_WIDTH = 8,
  parameter int SETTINGS_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic [SETTINGS_WIDTH-1:0] in_settings,
  input  logic [31:0]               in_data,
  input  logic [31:0]               twiddle,
  input  logic                      bypass,
  output logic                      out_valid,
  output logic                      out_first,
  output logic [POSITION_WIDTH-1:0] out_position,
  output logic [SETTINGS_WIDTH-1:0] out_settings,
  output logic [31:0]               out_data,
  output logic                      overflow
);

  localparam int LATENCY = 4;

  logic [LATENCY-1:0]        valid_pipe;
  logic [LATENCY-1:0]        first_pipe;
  logic [LATENCY-1:0]        bypass_pipe;
  logic [SETTINGS_WIDTH-1:0] block_settings;

  logic [31:0] sample;
  logic [31:0] twiddle_held;
  logic [31:0] bypass_data [LATENCY-1];
  logic [31:0] product;
  logic        saturated;

  // Delay the control by the multiplier latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      bypass_pipe <= '0;
      block_settings <= '0;
      out_position <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      first_pipe <= {first_pipe[LATENCY-2:0], in_valid && in_first};
      bypass_pipe <= {bypass_pipe[LATENCY-2:0], bypass};

      if (in_valid && in_first) begin
        block_settings <= in_settings;
      end

      if (first_pipe[LATENCY-2]) begin
        out_position <= '0;
      end else begin
        out_position <= out_position + 1'b1;
      end
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_first = first_pipe[LATENCY-1];
  assign out_settings = block_settings;

  // Register the sample and its twiddle
  always_ff @(posedge clk) begin
    sample <= in_data;
    twiddle_held <= twiddle;
  end

  complex_multiplier u_multiplier (
    .clk       (clk),
    .sample    (sample),
    .twiddle   (twiddle_held),
    .product   (product),
    .saturated (saturated)
  );

  // Carry the unmultiplied sample alongside
  always_ff @(posedge clk) begin
    bypass_data[0] <= sample;
    for (int i = 1; i < LATENCY - 1; i++) begin
      bypass_data[i] <= bypass_data[i-1];
    end
  end

  assign out_data = bypass_pipe[LATENCY-1] ? bypass_data[LATENCY-2] : product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= saturated && valid_pipe[LATENCY-1] && !bypass_pipe[LATENCY-1];
    end
  end

endmodule
