// Reset synchronizer

module reset_synchronizer #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  generate
    if (ASYNC_ASSERT) begin : g_async
      // assert at once, release on the second edge
      always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
          stage <= 2'b00;
        end else begin
          stage <= {stage[0], 1'b1};
        end
      end
    end else begin : g_sync
      // both edges pass the two flops
      always_ff @(posedge clk) begin
        stage <= {stage[0], rst_n_in};
      end
    end
  endgenerate

  // take the port directly in test mode
  assign rst_n_out = scan_mode ? rst_n_in : stage[1];

endmodule
