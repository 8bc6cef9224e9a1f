// Four-way partial-sum reduction into the step error, and the er broadcast register.
module zfp_reduce
  import zfp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [3:0]            ps_valid,
  input  logic [4*48-1:0]       ps_data,
  output logic [4*NL_W-1:0]     norm_parts,   // lane partial norms, from the ps registers

  input  logic                  step_tag,     // a step's partial sums are in the ps registers
  input  logic                  diagonal,     // that step has l == k
  input  logic                  bcast,        // load a reciprocal-norm broadcast
  input  logic [39:0]           bcast_data,

  output logic                  er_valid,
  output logic                  er_kind,
  output logic [39:0]           er_data,
  output logic                  sat_event
);

  localparam int SUM_W = PS_W + 3;

  // PS INPUT REGISTERS (LOOP EDGE 11)

  logic [47:0] ps_q [4];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (ps_valid[lane]) begin
        ps_q[lane] <= ps_data[48*lane +: 48];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      norm_parts[NL_W*lane +: NL_W] = ps_q[lane][NL_W-1:0];
    end
  end

  // ERROR: D - SUM, ROUND, SATURATE

  logic signed [SUM_W-1:0] diff_re;
  logic signed [SUM_W-1:0] diff_im;
  logic signed [E_W-1:0]   err_re;
  logic signed [E_W-1:0]   err_im;
  logic                    sat_re;
  logic                    sat_im;

  // The rounding constant 2 is folded into the same adder tree as D.
  always_comb begin
    diff_re = (diagonal ? SUM_W'(16386) : SUM_W'(2));
    diff_im = SUM_W'(2);
    for (int lane = 0; lane < 4; lane++) begin
      diff_re = diff_re - SUM_W'(signed'(ps_q[lane][PS_W-1:0]));
      diff_im = diff_im - SUM_W'(signed'(ps_q[lane][2*PS_W-1:PS_W]));
    end
  end

  function automatic logic [E_W:0] saturate(input logic [SUM_W-3:0] value);
    logic [SUM_W-E_W-2:0] upper;
    upper = value[SUM_W-3:E_W-1];
    if (upper == '0 || upper == '1) begin
      return {1'b0, value[E_W-1:0]};
    end
    return {1'b1, value[SUM_W-3], {(E_W-1){!value[SUM_W-3]}}};
  endfunction

  assign {sat_re, err_re} = saturate(diff_re[SUM_W-1:2]);
  assign {sat_im, err_im} = saturate(diff_im[SUM_W-1:2]);

  // ER REGISTER (LOOP EDGE 12)

  always_ff @(posedge clk) begin
    if (rst) begin
      er_valid  <= 1'b0;
      er_kind   <= ER_ERROR;
      sat_event <= 1'b0;
    end else begin
      er_valid  <= step_tag || bcast;
      sat_event <= step_tag && (sat_re || sat_im);
      if (step_tag) begin
        er_kind <= ER_ERROR;
      end else if (bcast) begin
        er_kind <= ER_RNORM;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_tag) begin
      er_data <= {err_im, err_re};
    end else if (bcast) begin
      er_data <= bcast_data;
    end
  end

endmodule
