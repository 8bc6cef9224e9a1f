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

  // Each -PS enters as ~PS + 1. The four ones, D and the rounding constant 2
  // make up a fifth row. Two carry-save steps leave three rows for the final
  // add.
  logic [SUM_W-1:0]        rows_re [5];
  logic [SUM_W-1:0]        rows_im [5];
  logic [SUM_W-1:0]        sum_re [2];
  logic [SUM_W-1:0]        carry_re [2];
  logic [SUM_W-1:0]        sum_im [2];
  logic [SUM_W-1:0]        carry_im [2];
  logic signed [E_W-1:0]   err_re;
  logic signed [E_W-1:0]   err_im;
  logic                    sat_re;
  logic                    sat_im;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rows_re[lane] = ~SUM_W'(signed'(ps_q[lane][PS_W-1:0]));
      rows_im[lane] = ~SUM_W'(signed'(ps_q[lane][2*PS_W-1:PS_W]));
    end
    rows_re[4] = diagonal ? SUM_W'(16390) : SUM_W'(6);
    rows_im[4] = SUM_W'(6);
  end

  assign sum_re[0]   = rows_re[0] ^ rows_re[1] ^ rows_re[4];
  assign carry_re[0] = ((rows_re[0] & rows_re[1]) | (rows_re[0] & rows_re[4]) | (rows_re[1] & rows_re[4])) << 1;
  assign sum_re[1]   = sum_re[0] ^ carry_re[0] ^ rows_re[2];
  assign carry_re[1] = ((sum_re[0] & carry_re[0]) | (sum_re[0] & rows_re[2]) | (carry_re[0] & rows_re[2])) << 1;

  assign sum_im[0]   = rows_im[0] ^ rows_im[1] ^ rows_im[4];
  assign carry_im[0] = ((rows_im[0] & rows_im[1]) | (rows_im[0] & rows_im[4]) | (rows_im[1] & rows_im[4])) << 1;
  assign sum_im[1]   = sum_im[0] ^ carry_im[0] ^ rows_im[2];
  assign carry_im[1] = ((sum_im[0] & carry_im[0]) | (sum_im[0] & rows_im[2]) | (carry_im[0] & rows_im[2])) << 1;

  function automatic logic [E_W:0] saturate(input logic [SUM_W-3:0] value);
    logic [SUM_W-E_W-2:0] upper;
    upper = value[SUM_W-3:E_W-1];
    if (upper == '0 || upper == '1) begin
      return {1'b0, value[E_W-1:0]};
    end
    return {1'b1, value[SUM_W-3], {(E_W-1){!value[SUM_W-3]}}};
  endfunction

  assign {sat_re, err_re} = saturate((SUM_W - 2)'((sum_re[1] + carry_re[1] + rows_re[3]) >> 2));
  assign {sat_im, err_im} = saturate((SUM_W - 2)'((sum_im[1] + carry_im[1] + rows_im[3]) >> 2));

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
