// Register delay line

module register_delay_line #(
  parameter int DELAY = 1
) (
  input  logic        clk,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  logic [31:0] line [DELAY];

  always_ff @(posedge clk) begin
    line[0] <= in_data;
    for (int i = 1; i < DELAY; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign out_data = line[DELAY-1];

endmodule
