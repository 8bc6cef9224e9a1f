// Gains G = rnd(m * conj(h), kg) of one layer, one antenna a cycle.
module zfp_gain_unit
  import zfp_pkg::*;
(
  input  logic               clk,
  input  logic [8*2*H_W-1:0] h_all,
  input  logic               load,
  input  logic [M_W-1:0]     m,
  input  logic [3:0]         kg_in,        // floor(p/2)
  input  logic [7:0]         select,
  input  logic [7:0]         write,        // gain register, two edges after the product
  output logic [8*2*G_W-1:0] gains
);

  localparam int PROD_W = M_W + H_W + 2;

  // RECIPROCAL NORM

  logic [M_W-1:0]    m_q;
  logic [3:0]        kg;
  logic [M_W-1:0]    half;

  always_ff @(posedge clk) begin
    if (load) begin
      m_q  <= m;
      kg   <= kg_in;
      half <= kg_in == 4'd0 ? '0 : M_W'(1) << (kg_in - 4'd1);
    end
  end

  // OPERAND

  logic [2*H_W-1:0] h_sel;

  always_ff @(posedge clk) begin
    h_sel <= '0;
    for (int i = 0; i < 8; i++) begin
      if (select[i]) begin
        h_sel <= h_all[i*2*H_W +: 2*H_W];
      end
    end
  end

  // MULTIPLY

  // Each product is formed from the two halves of h, and the halves are
  // added with the rounding constant one cycle later. The gain register
  // is written a cycle after that, which the gain schedule leaves room for.
  localparam int LOW_W  = H_W / 2;
  localparam int PART_W = M_W + H_W - LOW_W + 1;

  logic signed [M_W:0]       m_signed;
  logic signed [PART_W-1:0]  high_re;
  logic signed [PART_W-1:0]  high_im;
  logic [M_W+LOW_W-1:0]      low_re;
  logic [M_W+LOW_W-1:0]      low_im;

  assign m_signed = {1'b0, m_q};

  always_ff @(posedge clk) begin
    high_re <= m_signed * signed'(h_sel[H_W-1:LOW_W]);
    high_im <= m_signed * signed'(h_sel[2*H_W-1:H_W+LOW_W]);
    low_re  <= m_q * h_sel[LOW_W-1:0];
    low_im  <= m_q * h_sel[H_W+LOW_W-1:H_W];
  end

  // SUM AND ROUND

  logic signed [PROD_W-1:0] total_re;
  logic signed [PROD_W-1:0] total_im;
  logic signed [G_W-1:0]    round_re;
  logic signed [G_W-1:0]    round_im;

  always_ff @(posedge clk) begin
    total_re <= (PROD_W'(high_re) <<< LOW_W) + PROD_W'(low_re) + PROD_W'(half);
    total_im <= PROD_W'(half) - (PROD_W'(high_im) <<< LOW_W) - PROD_W'(low_im);
  end

  assign round_re = G_W'(total_re >>> kg);
  assign round_im = G_W'(total_im >>> kg);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (write[i]) begin
        gains[i*2*G_W +: 2*G_W] <= {round_im, round_re};
      end
    end
  end

endmodule
