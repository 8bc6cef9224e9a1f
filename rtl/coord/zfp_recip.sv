// Layer norm from four lane partial norms and its reciprocal by restoring division.
module zfp_recip
  import zfp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              start,        // partial norms are in the ps registers
  input  logic              start_bank,
  input  logic [2:0]        start_layer,
  input  logic [4*NL_W-1:0] norm_parts,

  output logic              busy,
  output logic              result_valid,
  output logic              result_bank,
  output logic [2:0]        result_layer,
  output logic [P_W-1:0]    result_p,
  output logic [M_W-1:0]    result_m,
  output logic              result_zero,  // one-cycle pulse with the result when N = 0
  input  logic              result_taken
);

  localparam int QUOT_W = M_W + 1;

  typedef enum logic [2:0] {
    IDLE,
    FIND,
    ALIGN,
    DIVIDE,
    FINISH
  } state_t;

  state_t               state;
  logic [N_W-2:0]       pair_sum [2];
  logic [N_W-1:0]       norm_sum;
  logic [N_W-1:0]       norm;
  logic [P_W-1:0]       exponent;
  logic                 zero;
  logic [N_W:0]         remainder;
  logic [QUOT_W-1:0]    quotient;
  logic [4:0]           count;
  logic [P_W-1:0]       leading;
  logic [N_W:0]         trial;
  logic [N_W+1:0]       doubled;

  // LEADING ONE

  // The four partial norms are added in two steps: pairs at the start, and
  // the layer norm with its leading one in the FIND cycle.
  assign norm_sum = N_W'(pair_sum[0]) + N_W'(pair_sum[1]);

  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < N_W; bit_index++) begin
      if (norm_sum[bit_index]) begin
        leading = P_W'(bit_index);
      end
    end
  end

  // DIVISION STEP

  // The normalized divisor lies in [2^28, 2^29) and the remainder stays below
  // it, so a 30-bit trial subtraction decides each quotient bit.
  assign doubled = {remainder, 1'b0};
  assign trial   = doubled[N_W:0] - {1'b0, norm};

  // CONTROL

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      result_valid <= 1'b0;
      result_zero  <= 1'b0;
    end else begin
      result_zero <= 1'b0;
      if (result_taken) begin
        result_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= FIND;
          end
        end
        FIND: begin
          state <= ALIGN;
        end
        ALIGN: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (count == 5'(QUOT_W - 1)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state        <= IDLE;
          result_valid <= 1'b1;
          result_zero  <= zero;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // DATAPATH

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          pair_sum[0]  <= (N_W - 1)'(norm_parts[0 +: NL_W]) + (N_W - 1)'(norm_parts[NL_W +: NL_W]);
          pair_sum[1]  <= (N_W - 1)'(norm_parts[2*NL_W +: NL_W]) + (N_W - 1)'(norm_parts[3*NL_W +: NL_W]);
          result_bank  <= start_bank;
          result_layer <= start_layer;
        end
      end
      FIND: begin
        norm     <= norm_sum;
        exponent <= leading;
        zero     <= pair_sum[0] == '0 && pair_sum[1] == '0;
      end
      ALIGN: begin
        norm      <= norm << (P_W'(N_W - 1) - exponent);
        remainder <= (N_W + 1)'(1) << (N_W - 2);
        count     <= '0;
      end
      DIVIDE: begin
        count <= count + 5'd1;
        if (!doubled[N_W+1] && !trial[N_W]) begin
          remainder <= trial;
          quotient  <= {quotient[QUOT_W-2:0], 1'b1};
        end else begin
          remainder <= doubled[N_W:0];
          quotient  <= {quotient[QUOT_W-2:0], 1'b0};
        end
      end
      FINISH: begin
        if (zero) begin
          result_p <= '0;
          result_m <= '0;
        end else begin
          result_p <= exponent;
          result_m <= quotient[QUOT_W-1] ? '1 : quotient[M_W-1:0];
        end
      end
      default: begin
      end
    endcase
  end

endmodule
