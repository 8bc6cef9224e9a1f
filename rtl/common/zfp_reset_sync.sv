// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module zfp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  // These are the only flops of the design with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  assign rst = test_mode ? !rst_n_in : stage[1];

endmodule
