// Lane command decode, step and gather sequencing, and store addresses.
module zfp_lane_control
  import zfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // command pins
  input  logic        stp_valid,
  input  logic [1:0]  stp_op,
  input  logic        stp_bank,
  input  logic [2:0]  stp_layer,
  input  logic [2:0]  stp_col,
  input  logic        stp_zero,

  // residual store
  output logic        res_ren,
  output logic [5:0]  res_raddr,
  output logic        res_wen,
  output logic [5:0]  res_waddr,
  input  logic [63:0] res_rdata,

  // channel store read
  output logic        ch_ren,
  output logic [5:0]  ch_raddr,

  // reciprocal norm lookup
  output logic        rnorm_bank,
  output logic [2:0]  rnorm_layer,
  input  logic [P_W-1:0] rnorm_p,

  // norm transfer
  output logic        norm_go,
  output logic        norm_bank,
  output logic [2:0]  norm_layer,

  // datapath strobes
  output logic        step_zero,
  output logic        step_k0,
  output logic [7:0]  ip_select,     // antenna operand load, S+3+i
  output logic        ip_first,      // accumulator start, one cycle ahead of S+5
  output logic        ip_last,       // partial sum to ps_data, S+12
  output logic        delay_write,
  output logic        delay_read,
  output logic        gain_load,     // m and kg, S+9
  output logic [7:0]  gain_select,   // h operand, S+9+i
  output logic [7:0]  gain_write,    // gain register, S+12+i
  output logic [7:0]  update_select, // gain operand, S+15+i
  output logic [4:0]  update_shift,
  output logic        update_even,
  output logic        update_odd,
  output logic        busy,

  // gather beats
  output logic        gt_valid,
  output logic [15:0] gt_data
);

  localparam int STEP_DEPTH   = 23;
  localparam int GATHER_DEPTH = 18;

  // PORT REGISTERS

  logic       cmd_valid;
  logic [1:0] cmd_op;
  logic       cmd_bank;
  logic [2:0] cmd_layer;
  logic [2:0] cmd_col;
  logic       cmd_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= stp_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op    <= stp_op;
    cmd_bank  <= stp_bank;
    cmd_layer <= stp_layer;
    cmd_col   <= stp_col;
    cmd_zero  <= stp_zero;
  end

  // The first read address of a step is taken straight from the pins,
  // because the read of pair 0 happens at S+2.
  logic pin_step;
  logic pin_k0;

  assign pin_step = stp_valid && stp_op == OP_STEP;
  assign pin_k0   = stp_col == 3'd0;

  // COMMAND DECODE

  logic step_start;
  logic gather_start;

  assign step_start   = cmd_valid && cmd_op == OP_STEP;
  assign gather_start = cmd_valid && cmd_op == OP_GATHER;
  assign norm_go      = cmd_valid && cmd_op == OP_NORM;
  assign norm_bank    = cmd_bank;
  assign norm_layer   = cmd_layer;

  // STEP PIPELINE

  // step_pipe[n] is high in the cycle before edge S+2+n
  logic [STEP_DEPTH:1] step_pipe;
  logic [17:1]         k0_pipe;
  logic [STEP_DEPTH:0] step_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_pipe <= '0;
      k0_pipe   <= '0;
    end else begin
      step_pipe <= {step_pipe[STEP_DEPTH-1:1], step_start};
      k0_pipe   <= {k0_pipe[16:1], step_start && cmd_col == 3'd0};
    end
  end

  assign step_at = {step_pipe, step_start};

  logic       step_bank;
  logic [2:0] step_layer;
  logic [2:0] step_col;

  always_ff @(posedge clk) begin
    if (step_start) begin
      step_bank  <= cmd_bank;
      step_layer <= cmd_layer;
      step_col   <= cmd_col;
      step_zero  <= cmd_zero;
      step_k0    <= cmd_col == 3'd0;
    end
  end

  assign ip_select   = step_at[8:1];
  assign ip_first    = step_at[2];
  assign ip_last     = step_at[10];
  assign delay_write = step_at[1] || step_at[3] || step_at[5] || step_at[7];
  assign delay_read  = step_at[15] || step_at[17] || step_at[19] || step_at[21];

  assign gain_load   = k0_pipe[7];
  assign gain_select = k0_pipe[14:7];
  assign gain_write  = k0_pipe[17:10];

  assign update_select = step_at[20:13];
  assign update_even   = step_at[16] || step_at[18] || step_at[20] || step_at[22];
  assign update_odd    = step_at[17] || step_at[19] || step_at[21] || step_at[23];

  assign busy = |step_at[22:0];

  // WRITE-BACK TAGS

  assign rnorm_bank  = step_bank;
  assign rnorm_layer = step_layer;

  logic [3:0] tag_column;       // {bank, column}, S+9 to S+17
  logic [4:0] tag_shift;
  logic [3:0] write_column;     // S+16 to S+24

  always_ff @(posedge clk) begin
    if (step_at[7]) begin
      tag_column <= {step_bank, step_col};
      tag_shift  <= 5'(({1'b0, rnorm_p} + 6'd1) >> 1) + 5'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (step_at[14]) begin
      write_column <= tag_column;
      update_shift <= tag_shift;
    end
  end

  // RESIDUAL WRITE

  always_ff @(posedge clk) begin
    if (rst) begin
      res_wen <= 1'b0;
    end else begin
      res_wen <= update_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (step_at[17]) begin
      res_waddr <= {write_column, 2'd0};
    end else if (update_odd) begin
      res_waddr[1:0] <= res_waddr[1:0] + 2'd1;
    end
  end

  // GATHER PIPELINE

  // gather_pipe[n] is high in the cycle before edge G+2+n
  logic [GATHER_DEPTH:1] gather_pipe;
  logic                  gather_bank;
  logic [2:0]            gather_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_pipe <= '0;
    end else begin
      gather_pipe <= {gather_pipe[GATHER_DEPTH-1:1], gather_start};
    end
  end

  always_ff @(posedge clk) begin
    if (gather_start) begin
      gather_bank <= cmd_bank;
      gather_col  <= cmd_col;
    end
  end

  // RESIDUAL READ

  // Steps read on the even edges S+2..S+8 and gathers on the odd edges
  // G+3..G+15, so the two never meet on the read port.
  logic       step_next_read;
  logic [1:0] step_next_pair;
  logic       gather_next_read;
  logic [1:0] gather_next_pair;

  assign step_next_read   = step_at[1] || step_at[3] || step_at[5];
  assign step_next_pair   = {step_at[3] || step_at[5], step_at[1] || step_at[5]};
  assign gather_next_read = gather_pipe[4] || gather_pipe[8] || gather_pipe[12];
  assign gather_next_pair = {gather_pipe[8] || gather_pipe[12], gather_pipe[4] || gather_pipe[12]};

  always_ff @(posedge clk) begin
    if (rst) begin
      res_ren <= 1'b0;
    end else begin
      res_ren <= pin_step || step_next_read || gather_start || gather_next_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_step) begin
      res_raddr <= {stp_bank, stp_col, 2'd0};
    end else if (step_next_read) begin
      res_raddr <= {step_bank, step_col, step_next_pair};
    end else if (gather_start) begin
      res_raddr <= {cmd_bank, cmd_col, 2'd0};
    end else if (gather_next_read) begin
      res_raddr <= {gather_bank, gather_col, gather_next_pair};
    end
  end

  // CHANNEL READ

  always_ff @(posedge clk) begin
    if (rst) begin
      ch_ren <= 1'b0;
    end else begin
      ch_ren <= (pin_step && pin_k0) || (step_next_read && step_k0);
    end
  end

  always_ff @(posedge clk) begin
    if (pin_step) begin
      ch_raddr <= {stp_bank, stp_layer, 2'd0};
    end else if (step_next_read) begin
      ch_raddr <= {step_bank, step_layer, step_next_pair};
    end
  end

  // GATHER BEATS

  logic        gather_capture;
  logic        gather_beat;
  logic [63:0] gather_word;

  assign gather_capture = gather_pipe[2] || gather_pipe[6] || gather_pipe[10] || gather_pipe[14];
  assign gather_beat    = |gather_pipe[18:3];

  always_ff @(posedge clk) begin
    if (gather_capture) begin
      gather_word <= res_rdata;
    end else if (gather_beat) begin
      gather_word <= {16'd0, gather_word[63:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gt_valid <= 1'b0;
    end else begin
      gt_valid <= gather_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_beat) begin
      gt_data <= gather_word[15:0];
    end
  end

endmodule
