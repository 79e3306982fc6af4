// Bin broadcast hub

module bin_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             in_last,
  input  logic [7:0]       in_index,
  input  logic [31:0]      in_data,
  output logic [3:0]       bin_valid,
  output logic [3:0]       bin_last,
  output logic [3:0][7:0]  bin_index,
  output logic [3:0][31:0] bin_data
);

  // Keep one register set per partition so that each drives a single partition.
  // The keep attribute stops synthesis from merging the four identical sets.
  for (genvar p = 0; p < 4; p++) begin : g_hub
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_valid[p] <= 1'b0;
        bin_last[p]  <= 1'b0;
        bin_index[p] <= '0;
        bin_data[p]  <= '0;
      end else begin
        bin_valid[p] <= in_valid;
        bin_last[p]  <= in_last;
        bin_index[p] <= in_index;
        bin_data[p]  <= in_data;
      end
    end
  end

endmodule
