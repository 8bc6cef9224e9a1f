// Channel registers and the lane inner product h^T v, one antenna a cycle.
module zfp_inner_product
  import zfp_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] vector_word,    // residual pair, already zeroed for stp_zero
  input  logic [47:0] channel_word,
  input  logic        k0,
  input  logic [7:0]  select,
  input  logic        first,
  output logic [8*2*H_W-1:0] h_all,
  output logic [2*PS_W-1:0]  partial_sum
);

  localparam int PROD_W = H_W + V_W;

  // CHANNEL REGISTERS

  logic [2*H_W-1:0] h [8];
  logic             word_edge;

  assign word_edge = select[0] || select[2] || select[4] || select[6];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (select[2*j] && k0) begin
        h[2*j]   <= channel_word[23:0];
        h[2*j+1] <= channel_word[47:24];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      h_all[i*2*H_W +: 2*H_W] = h[i];
    end
  end

  // OPERANDS

  logic [2*H_W-1:0] h_next;
  logic [2*H_W-1:0] h_op;
  logic [2*V_W-1:0] v_op;
  logic [2*V_W-1:0] v_high;

  always_comb begin
    h_next = '0;
    for (int i = 0; i < 8; i++) begin
      if (select[i]) begin
        h_next = h_next | h[i];
      end
    end
    if (word_edge && k0) begin
      h_next = channel_word[23:0];
    end
  end

  always_ff @(posedge clk) begin
    h_op <= h_next;
    if (word_edge) begin
      v_op   <= vector_word[31:0];
      v_high <= vector_word[63:32];
    end else begin
      v_op <= v_high;
    end
  end

  // MULTIPLY

  logic signed [H_W-1:0]    h_re;
  logic signed [H_W-1:0]    h_im;
  logic signed [V_W-1:0]    v_re;
  logic signed [V_W-1:0]    v_im;
  logic signed [PROD_W-1:0] prod_rr;
  logic signed [PROD_W-1:0] prod_ii;
  logic signed [PROD_W-1:0] prod_ri;
  logic signed [PROD_W-1:0] prod_ir;

  assign h_re = h_op[H_W-1:0];
  assign h_im = h_op[2*H_W-1:H_W];
  assign v_re = v_op[V_W-1:0];
  assign v_im = v_op[2*V_W-1:V_W];

  always_ff @(posedge clk) begin
    prod_rr <= h_re * v_re;
    prod_ii <= h_im * v_im;
    prod_ri <= h_re * v_im;
    prod_ir <= h_im * v_re;
  end

  // ACCUMULATE

  // The rounding constant of rnd(S, 8) is the start value, so the last sum
  // needs only a bit select.
  logic signed [S_W-1:0] acc_re;
  logic signed [S_W-1:0] acc_im;
  logic signed [S_W-1:0] base_re;
  logic signed [S_W-1:0] base_im;
  logic signed [S_W-1:0] sum_re;
  logic signed [S_W-1:0] sum_im;

  assign base_re = first ? S_W'(128) : acc_re;
  assign base_im = first ? S_W'(128) : acc_im;
  assign sum_re  = base_re + S_W'(prod_rr) - S_W'(prod_ii);
  assign sum_im  = base_im + S_W'(prod_ri) + S_W'(prod_ir);

  always_ff @(posedge clk) begin
    acc_re <= sum_re;
    acc_im <= sum_im;
  end

  assign partial_sum = {sum_im[S_W-1:8], sum_re[S_W-1:8]};

endmodule
