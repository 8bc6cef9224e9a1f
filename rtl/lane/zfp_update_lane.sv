// Running-vector update V = sat16(V + rnd(G * E, sh)), one antenna a cycle.
module zfp_update_lane
  import zfp_pkg::*;
(
  input  logic               clk,
  input  logic [8*2*G_W-1:0] gains,
  input  logic [2*E_W-1:0]   error_for_re, // copy for the real part
  input  logic [2*E_W-1:0]   error_for_im, // copy for the imaginary part
  input  logic [4:0]         shift,
  input  logic [7:0]         select,
  input  logic [31:0]        vector_pair,  // V of the antenna, one cycle ahead
  output logic [63:0]        write_data,
  output logic               clip          // V + t of this cycle saturates
);

  localparam int PROD_W = G_W + E_W;
  localparam int SUM_W  = PROD_W + 2;
  localparam int T_W    = V_W + 2;

  // GAIN OPERAND

  // The gain and the error each have one copy for the real products and one
  // for the imaginary ones, so no operand bit drives more than one multiplier.
  logic [2*G_W-1:0] gain_for_re;
  logic [2*G_W-1:0] gain_for_im;

  always_ff @(posedge clk) begin
    gain_for_re <= '0;
    gain_for_im <= '0;
    for (int i = 0; i < 8; i++) begin
      if (select[i]) begin
        gain_for_re <= gains[i*2*G_W +: 2*G_W];
        gain_for_im <= gains[i*2*G_W +: 2*G_W];
      end
    end
  end

  // MULTIPLY

  logic signed [PROD_W-1:0] prod_rr;
  logic signed [PROD_W-1:0] prod_ii;
  logic signed [PROD_W-1:0] prod_ri;
  logic signed [PROD_W-1:0] prod_ir;

  always_ff @(posedge clk) begin
    prod_rr <= signed'(gain_for_re[G_W-1:0]) * signed'(error_for_re[E_W-1:0]);
    prod_ii <= signed'(gain_for_re[2*G_W-1:G_W]) * signed'(error_for_re[2*E_W-1:E_W]);
    prod_ri <= signed'(gain_for_im[G_W-1:0]) * signed'(error_for_im[2*E_W-1:E_W]);
    prod_ir <= signed'(gain_for_im[2*G_W-1:G_W]) * signed'(error_for_im[E_W-1:0]);
  end

  // ROUND AND CLAMP

  // The rounded step is clamped to 18 bits here. Any value beyond that
  // saturates V + t in either case, so the final sat16 is unchanged.
  logic signed [SUM_W-1:0] half;
  logic signed [SUM_W-1:0] shifted_re;
  logic signed [SUM_W-1:0] shifted_im;
  logic signed [T_W-1:0]   step_re;
  logic signed [T_W-1:0]   step_im;

  assign half       = SUM_W'(1) <<< (shift - 5'd1);
  assign shifted_re = (SUM_W'(prod_rr) - SUM_W'(prod_ii) + half) >>> shift;
  assign shifted_im = (SUM_W'(prod_ri) + SUM_W'(prod_ir) + half) >>> shift;

  function automatic logic signed [T_W-1:0] clamp_step(input logic signed [SUM_W-1:0] x);
    if (x > SUM_W'(2 ** (T_W - 1) - 1)) begin
      return T_W'(2 ** (T_W - 1) - 1);
    end else if (x < -SUM_W'(2 ** (T_W - 1))) begin
      return -T_W'(2 ** (T_W - 1));
    end
    return x[T_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    step_re <= clamp_step(shifted_re);
    step_im <= clamp_step(shifted_im);
  end

  // ADD AND SATURATE

  logic [31:0] v_new;
  logic [1:0]  v_clip;
  logic [31:0] v_even;

  function automatic logic [V_W:0] add_sat(input logic signed [V_W-1:0] v, input logic signed [T_W-1:0] t);
    logic signed [T_W:0] total;
    total = T_W'(v) + t;
    if (total > (T_W + 1)'(2 ** (V_W - 1) - 1)) begin
      return {1'b1, V_W'(2 ** (V_W - 1) - 1)};
    end else if (total < -(T_W + 1)'(2 ** (V_W - 1))) begin
      return {1'b1, V_W'(2 ** (V_W - 1))};
    end
    return {1'b0, total[V_W-1:0]};
  endfunction

  assign {v_clip[0], v_new[15:0]}  = add_sat(vector_pair[15:0], step_re);
  assign {v_clip[1], v_new[31:16]} = add_sat(vector_pair[31:16], step_im);
  assign clip = |v_clip;

  // Both registers load on every edge. The store writes only the words
  // formed at odd antennas, so the others are never used.
  always_ff @(posedge clk) begin
    v_even     <= v_new;
    write_data <= {v_new, v_even};
  end

endmodule
