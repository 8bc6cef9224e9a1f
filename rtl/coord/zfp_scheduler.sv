// Command scheduler: steps, norm transfers, gathers, RB sequencing and halt.
module zfp_scheduler
  import zfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  cb_layers,        // registered port input
  output logic [1:0]  cb_release,

  output logic        stp_valid,
  output logic [1:0]  stp_op,
  output logic        stp_bank,
  output logic [2:0]  stp_layer,
  output logic [2:0]  stp_col,
  output logic        stp_zero,
  output logic        stp_halted,

  output logic        step_tag,         // partial sums of a step are in the ps registers
  output logic        diagonal,
  output logic        norm_start,       // partial norms are in the ps registers
  output logic        norm_bank,
  output logic [2:0]  norm_layer,

  input  logic        recip_busy,
  input  logic        recip_valid,
  input  logic        recip_bank,
  output logic        bcast,

  input  logic        claim_free,
  output logic        claim,

  input  logic [1:0]  halt_mode,
  input  logic [15:0] halt_count,
  input  logic        halt_after_rb,
  input  logic [16:0] rbs_since_write,
  output logic        running,
  output logic        rb_last_step
);

  localparam int STEP_PIPE  = 26;       // last residual write at S + 26
  localparam int ERROR_TAP  = 13;       // ps registers loaded at S + 13
  localparam int NORM_TAP   = 3;        // partial norms registered at S + 3
  localparam int FINAL_TAP  = 23;       // column counted gatherable at S + 24
  localparam int BCAST_PIPE = 4;
  localparam logic [7:0] LAST_STEP = 8'(8 * LAYERS * SWEEPS - 1);

  logic [2:0]  slot;
  logic        hold;
  logic        halted;
  logic [1:0]  wake;
  logic        issue_ok;

  logic [7:0]  step_index;              // {sweep, layer, column}
  logic        rb_bank;
  logic        have_previous;
  logic [1:0]  residual_free;
  logic [1:0]  stale;                   // released, cb_layers not yet seen at 0
  logic [3:0]  norms_issued [2];
  logic [3:0]  norms_ready  [2];
  logic        norm_busy;

  logic        gather_bank;
  logic [2:0]  gather_col;
  logic [3:0]  cols_done [2];
  logic [4:0]  gather_age;              // saturates at 31
  logic        gather_last;
  logic        gather_last_bank;

  logic        step_ok;
  logic        norm_ok;
  logic        gather_ok;
  logic        step_go;
  logic        norm_go;
  logic        gather_go;
  logic        norm_go_bank;
  logic [2:0]  norm_go_layer;
  logic        step_issue;
  logic        norm_issue;
  logic        gather_issue;
  logic [1:0]  norm_candidate;
  logic        norm_pick;
  logic        in_flight;

  logic [STEP_PIPE-1:0]  step_pipe;
  logic [ERROR_TAP:0]    diag_pipe;
  logic [FINAL_TAP:0]    final_pipe;
  logic [FINAL_TAP:0]    bank_pipe;
  logic [NORM_TAP:0]     norm_pipe;
  logic [NORM_TAP:0]     norm_bank_pipe;
  logic [2:0]            norm_layer_pipe [NORM_TAP+1];
  logic [BCAST_PIPE-1:0] bcast_pipe;
  logic [1:0]            bcast_bank_pipe;

  // SLOT COUNTER

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // DECISIONS

  // Each decision is registered one cycle ahead of its slot and checked
  // against the halt again when the command is issued.
  assign issue_ok = !hold && wake == '0;

  assign step_ok = (step_index[7:6] != 2'd0 || step_index[2:0] != 3'd0
                    || norms_ready[rb_bank] > {1'b0, step_index[5:3]})
                && (running || residual_free[rb_bank]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_candidate
    assign norm_candidate[bank] = !stale[bank] && cb_layers[4*bank +: 4] > norms_issued[bank];
  end

  assign norm_pick = norm_candidate[rb_bank] ? rb_bank : !rb_bank;
  assign norm_ok   = !norm_busy && norm_candidate != 2'b00;

  assign gather_ok = cols_done[gather_bank] > {1'b0, gather_col}
                  && gather_age >= 5'd14
                  && (gather_col != 3'd0 || claim_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_go   <= 1'b0;
      norm_go   <= 1'b0;
      gather_go <= 1'b0;
    end else begin
      step_go   <= slot == SLOT_STEP - 3'd2 && issue_ok && step_ok;
      gather_go <= slot == SLOT_GATHER - 3'd2 && issue_ok && gather_ok;
      norm_go   <= slot == SLOT_NORM - 3'd2 && issue_ok && norm_ok;
    end
  end

  always_ff @(posedge clk) begin
    norm_go_bank  <= norm_pick;
    norm_go_layer <= norms_issued[norm_pick][2:0];
  end

  assign step_issue   = step_go && !hold;
  assign gather_issue = gather_go && !hold;
  assign norm_issue   = norm_go && !hold;
  assign bcast        = recip_valid && slot != SLOT_ERROR - 3'd1 && issue_ok;
  assign claim        = gather_issue && gather_col == 3'd0;

  // COMMAND REGISTER

  always_ff @(posedge clk) begin
    if (rst) begin
      stp_valid <= 1'b0;
    end else begin
      stp_valid <= step_issue || gather_issue || norm_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (step_issue) begin
      stp_op    <= OP_STEP;
      stp_bank  <= rb_bank;
      stp_layer <= step_index[5:3];
      stp_col   <= step_index[2:0];
      stp_zero  <= step_index[7:3] == 5'd0;
    end else if (gather_issue) begin
      stp_op    <= OP_GATHER;
      stp_bank  <= gather_bank;
      stp_layer <= 3'd0;
      stp_col   <= gather_col;
      stp_zero  <= 1'b0;
    end else if (norm_issue) begin
      stp_op    <= OP_NORM;
      stp_bank  <= norm_go_bank;
      stp_layer <= norm_go_layer;
      stp_col   <= 3'd0;
      stp_zero  <= 1'b0;
    end
  end

  // RB SEQUENCING

  always_ff @(posedge clk) begin
    if (rst) begin
      step_index    <= '0;
      running       <= 1'b0;
      rb_bank       <= 1'b0;
      have_previous <= 1'b0;
      residual_free <= 2'b11;
      stale         <= 2'b00;
      norms_issued  <= '{default: '0};
      norms_ready   <= '{default: '0};
      norm_busy     <= 1'b0;
      cb_release    <= 2'b00;
      rb_last_step  <= 1'b0;
    end else begin
      cb_release   <= 2'b00;
      rb_last_step <= 1'b0;

      for (int bank = 0; bank < 2; bank++) begin
        if (cb_layers[4*bank +: 4] == 4'd0) begin
          stale[bank] <= 1'b0;
        end
      end

      if (step_issue) begin
        step_index <= step_index + 8'd1;
        if (step_index == 8'd0) begin
          running                <= 1'b1;
          residual_free[rb_bank] <= 1'b0;
          have_previous          <= 1'b1;
          if (have_previous) begin
            cb_release[!rb_bank]   <= 1'b1;
            stale[!rb_bank]        <= 1'b1;
            norms_issued[!rb_bank] <= '0;
            norms_ready[!rb_bank]  <= '0;
          end
        end
        if (step_index == LAST_STEP) begin
          step_index   <= '0;
          running      <= 1'b0;
          rb_bank      <= !rb_bank;
          rb_last_step <= 1'b1;
        end
      end

      if (norm_issue) begin
        norms_issued[norm_go_bank] <= norms_issued[norm_go_bank] + 4'd1;
        norm_busy                  <= 1'b1;
      end
      if (bcast) begin
        norm_busy <= 1'b0;
      end
      if (bcast_pipe[1]) begin
        norms_ready[bcast_bank_pipe[1]] <= norms_ready[bcast_bank_pipe[1]] + 4'd1;
      end

      if (gather_age == 5'd15 && gather_last) begin
        residual_free[gather_last_bank] <= 1'b1;
      end
    end
  end

  // GATHER SEQUENCING

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_bank      <= 1'b0;
      gather_col       <= '0;
      cols_done        <= '{default: '0};
      gather_age       <= '1;
      gather_last      <= 1'b0;
      gather_last_bank <= 1'b0;
    end else begin
      if (step_pipe[FINAL_TAP] && final_pipe[FINAL_TAP]) begin
        cols_done[bank_pipe[FINAL_TAP]] <= cols_done[bank_pipe[FINAL_TAP]] + 4'd1;
      end
      if (gather_age != '1) begin
        gather_age <= gather_age + 5'd1;
      end
      if (gather_age == 5'd15) begin
        gather_last <= 1'b0;
      end
      if (gather_issue) begin
        gather_age <= '0;
        gather_col <= gather_col + 3'd1;
        if (gather_col == 3'(COLUMNS - 1)) begin
          gather_bank             <= !gather_bank;
          cols_done[gather_bank]  <= '0;
          gather_last             <= 1'b1;
          gather_last_bank        <= gather_bank;
        end
      end
    end
  end

  // COMMAND TRACKING

  always_ff @(posedge clk) begin
    if (rst) begin
      step_pipe  <= '0;
      norm_pipe  <= '0;
      bcast_pipe <= '0;
    end else begin
      step_pipe  <= {step_pipe[STEP_PIPE-2:0], step_issue};
      norm_pipe  <= {norm_pipe[NORM_TAP-1:0], norm_issue};
      bcast_pipe <= {bcast_pipe[BCAST_PIPE-2:0], bcast};
    end
  end

  always_ff @(posedge clk) begin
    diag_pipe       <= {diag_pipe[ERROR_TAP-1:0], step_index[5:3] == step_index[2:0]};
    final_pipe      <= {final_pipe[FINAL_TAP-1:0], step_index[7:3] == 5'(SWEEPS * LAYERS - 1)};
    bank_pipe       <= {bank_pipe[FINAL_TAP-1:0], rb_bank};
    norm_bank_pipe  <= {norm_bank_pipe[NORM_TAP-1:0], norm_go_bank};
    bcast_bank_pipe <= {bcast_bank_pipe[0], recip_bank};
    norm_layer_pipe[0] <= norm_go_layer;
    for (int stage = 1; stage <= NORM_TAP; stage++) begin
      norm_layer_pipe[stage] <= norm_layer_pipe[stage-1];
    end
  end

  assign step_tag   = step_pipe[ERROR_TAP];
  assign diagonal   = diag_pipe[ERROR_TAP];
  assign norm_start = norm_pipe[NORM_TAP];
  assign norm_bank  = norm_bank_pipe[NORM_TAP];
  assign norm_layer = norm_layer_pipe[NORM_TAP];

  // HALT

  assign in_flight = step_pipe != '0 || norm_pipe != '0 || bcast_pipe != '0 || recip_busy
                  || gather_age < 5'd24 || step_go || norm_go || gather_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold   <= 1'b0;
      halted <= 1'b0;
      wake   <= '0;
    end else begin
      case (halt_mode)
        2'd1: hold <= 1'b1;
        2'd2: hold <= !running && (!halt_after_rb || rbs_since_write != '0);
        2'd3: hold <= !running && rbs_since_write >= {1'b0, halt_count};
        default: hold <= 1'b0;
      endcase
      halted <= hold && !in_flight;
      if (halted) begin
        wake <= 2'd3;
      end else if (wake != '0) begin
        wake <= wake - 2'd1;
      end
    end
  end

  assign stp_halted = halted;

endmodule
