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
  input  logic [7:0]         write,
  output logic [8*2*G_W-1:0] gains
);

  localparam int PROD_W = M_W + H_W + 2;

  // RECIPROCAL NORM

  logic [M_W-1:0] m_q;
  logic [3:0]     kg;

  always_ff @(posedge clk) begin
    if (load) begin
      m_q <= m;
      kg  <= kg_in;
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

  logic signed [M_W:0]      m_signed;
  logic signed [H_W:0]      h_re;
  logic signed [H_W:0]      h_im_neg;
  logic signed [PROD_W-1:0] prod_re;
  logic signed [PROD_W-1:0] prod_im;

  assign m_signed = {1'b0, m_q};
  assign h_re     = {h_sel[H_W-1], h_sel[H_W-1:0]};
  assign h_im_neg = -{h_sel[2*H_W-1], h_sel[2*H_W-1:H_W]};

  always_ff @(posedge clk) begin
    prod_re <= m_signed * h_re;
    prod_im <= m_signed * h_im_neg;
  end

  // ROUND

  logic signed [PROD_W-1:0] half;
  logic signed [G_W-1:0]    round_re;
  logic signed [G_W-1:0]    round_im;

  assign half     = kg == 4'd0 ? '0 : PROD_W'(1) <<< (kg - 4'd1);
  assign round_re = G_W'((prod_re + half) >>> kg);
  assign round_im = G_W'((prod_im + half) >>> kg);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (write[i]) begin
        gains[i*2*G_W +: 2*G_W] <= {round_im, round_re};
      end
    end
  end

endmodule
