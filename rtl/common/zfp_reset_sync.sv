// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module zfp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;
  logic       set_n;

  // Test mode holds the asynchronous set off and passes the raw reset through
  // one gate, so that case analysis on test_mode leaves rst_n reaching only
  // these two flops in functional mode.
  assign set_n = rst_n_in | test_mode;

  // These are the only flops of the design with an asynchronous reset.
  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  assign rst = stage[1] | (test_mode & !rst_n_in);

endmodule
