// Channel registers and the lane inner product h^T v, one antenna a cycle.
module zfp_inner_product
  import zfp_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] vector_word,    // residual pair, already zeroed for stp_zero
  input  logic [47:0] channel_word,
  input  logic        k0,
  input  logic [7:0]  select,
  input  logic        first,          // accumulator start on the next edge but one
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

  // Both operands have one copy for the real products and one for the
  // imaginary ones, so no operand bit drives more than one multiplier.
  logic [2*H_W-1:0] h_next;
  logic [2*H_W-1:0] h_for_re;
  logic [2*H_W-1:0] h_for_im;
  logic [2*V_W-1:0] v_for_re;
  logic [2*V_W-1:0] v_for_im;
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
    h_for_re <= h_next;
    h_for_im <= h_next;
    if (word_edge) begin
      v_for_re <= vector_word[31:0];
      v_for_im <= vector_word[31:0];
      v_high   <= vector_word[63:32];
    end else begin
      v_for_re <= v_high;
      v_for_im <= v_high;
    end
  end

  // MULTIPLY

  logic signed [PROD_W-1:0] prod_rr;
  logic signed [PROD_W-1:0] prod_ii;
  logic signed [PROD_W-1:0] prod_ri;
  logic signed [PROD_W-1:0] prod_ir;

  always_ff @(posedge clk) begin
    prod_rr <= signed'(h_for_re[H_W-1:0]) * signed'(v_for_re[V_W-1:0]);
    prod_ii <= signed'(h_for_re[2*H_W-1:H_W]) * signed'(v_for_re[2*V_W-1:V_W]);
    prod_ri <= signed'(h_for_im[H_W-1:0]) * signed'(v_for_im[2*V_W-1:V_W]);
    prod_ir <= signed'(h_for_im[2*H_W-1:H_W]) * signed'(v_for_im[V_W-1:0]);
  end

  // ACCUMULATE

  // The rounding constant of rnd(S, 8) is the start value, so the partial
  // sum needs only a bit select. The start flag has four register copies
  // because it selects every accumulator bit. The partial sum has its own
  // adder without that select, which the last antenna never needs.
  logic [3:0]             first_copy;
  logic signed [S_W-1:0]  acc_re;
  logic signed [S_W-1:0]  acc_im;
  logic signed [S_W-1:0]  base_re;
  logic signed [S_W-1:0]  base_im;
  logic signed [S_W-1:0]  sum_re;
  logic signed [S_W-1:0]  sum_im;
  logic signed [PS_W-1:0] last_re;
  logic signed [PS_W-1:0] last_im;

  always_ff @(posedge clk) begin
    first_copy <= {4{first}};
  end

  assign base_re[15:0]  = first_copy[0] ? 16'd128 : acc_re[15:0];
  assign base_re[31:16] = first_copy[1] ? 16'd0 : acc_re[31:16];
  assign base_im[15:0]  = first_copy[2] ? 16'd128 : acc_im[15:0];
  assign base_im[31:16] = first_copy[3] ? 16'd0 : acc_im[31:16];
  assign sum_re = base_re + S_W'(prod_rr) - S_W'(prod_ii);
  assign sum_im = base_im + S_W'(prod_ri) + S_W'(prod_ir);

  always_ff @(posedge clk) begin
    acc_re <= sum_re;
    acc_im <= sum_im;
  end

  assign last_re     = PS_W'((acc_re + S_W'(prod_rr) - S_W'(prod_ii)) >>> 8);
  assign last_im     = PS_W'((acc_im + S_W'(prod_ri) + S_W'(prod_ir)) >>> 8);
  assign partial_sum = {last_im, last_re};

endmodule
