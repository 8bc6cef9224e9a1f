// Partial norms of every bank and layer, summed as channel words arrive.
module zfp_norm_accumulator
  import zfp_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            word_valid,
  input  logic [5:0]      word_addr,    // {bank, layer, pair}
  input  logic [47:0]     word_data,
  input  logic            read_bank,
  input  logic [2:0]      read_layer,
  output logic [NL_W-1:0] norm
);

  localparam int SQ_W  = 2 * H_W;
  localparam int SUM_W = SQ_W + 1;

  // SQUARES

  // The squares are summed in pairs and registered first. A layer's sum is
  // then final 3 edges after its last word is registered, which is the
  // latest the norm transfer allows.
  logic signed [H_W-1:0]  part [4];
  logic signed [SQ_W-1:0] square [4];
  logic [SUM_W-1:0]      pair_sum [2];
  logic                  pair_valid;
  logic [5:0]            pair_addr;
  logic [SUM_W-1:0]      power_q;
  logic                  power_valid;
  logic [5:0]            power_addr;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      part[i]   = word_data[i*H_W +: H_W];
      square[i] = part[i] * part[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid  <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      pair_valid  <= word_valid;
      power_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_sum[pair] <= SUM_W'(unsigned'(square[2*pair])) + SUM_W'(unsigned'(square[2*pair+1]));
    end
    pair_addr  <= word_addr;
    power_q    <= pair_sum[0] + pair_sum[1];
    power_addr <= pair_addr;
  end

  // ACCUMULATE

  logic [NL_W-1:0] sum [16];
  logic [NL_W-1:0] previous;

  assign previous = power_addr[1:0] == 2'd0 ? '0 : sum[power_addr[5:2]];

  always_ff @(posedge clk) begin
    if (power_valid) begin
      sum[power_addr[5:2]] <= previous + NL_W'(power_q);
    end
  end

  assign norm = sum[{read_bank, read_layer}];

endmodule
