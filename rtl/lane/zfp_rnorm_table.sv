// Reciprocal norms (m, p) of every bank and layer, from the er_ broadcast.
module zfp_rnorm_table
  import zfp_pkg::*;
(
  input  logic           clk,
  input  logic           write,
  input  logic [24:0]    write_data,  // {bank, layer, p, m}
  input  logic           read_bank,
  input  logic [2:0]     read_layer,
  output logic [M_W-1:0] m,
  output logic [P_W-1:0] p
);

  logic [M_W+P_W-1:0] entry [16];

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_data[24:21]] <= write_data[20:0];
    end
  end

  assign {p, m} = entry[{read_bank, read_layer}];

endmodule
