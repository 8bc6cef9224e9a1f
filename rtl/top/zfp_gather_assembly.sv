// Gather beats of the four lanes into final words for the output buffer.
module zfp_gather_assembly (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  gt_valid,
  input  logic [63:0] gt_data,   // lane j in bits 16j+15:16j
  output logic        ob_valid,
  output logic [6:0]  ob_addr,
  output logic [63:0] ob_data
);

  // COLLECT

  // The lanes run in lockstep, so lane 0 paces the beat count for all four.
  logic [1:0]  beat;
  logic        word_done;
  logic [63:0] word [4];

  assign word_done = gt_valid[0] && beat == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else if (gt_valid[0]) begin
      beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (gt_valid[j]) begin
        word[j] <= {gt_data[16*j +: 16], word[j][63:16]};
      end
    end
  end

  // COLUMN AND PAIR

  logic [2:0] column;
  logic [1:0] pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      pair   <= '0;
    end else if (word_done) begin
      pair <= pair + 2'd1;
      if (pair == 2'd3) begin
        column <= column + 3'd1;
      end
    end
  end

  // WRITE OUT

  logic [255:0] pending;     // lane 0 word in the low bits
  logic [3:0]   pending_valid;
  logic [1:0]   out_lane;
  logic [2:0]   out_column;
  logic [1:0]   out_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      out_lane      <= '0;
    end else if (word_done) begin
      pending_valid <= 4'b1111;
      out_lane      <= '0;
    end else begin
      pending_valid <= pending_valid >> 1;
      out_lane      <= out_lane + 2'(pending_valid[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      for (int j = 0; j < 4; j++) begin
        pending[64*j +: 64] <= {gt_data[16*j +: 16], word[j][63:16]};
      end
      out_column <= column;
      out_pair   <= pair;
    end else begin
      pending <= pending >> 64;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ob_valid <= 1'b0;
    end else begin
      ob_valid <= pending_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    ob_addr <= {out_column, out_lane, out_pair};
    ob_data <= pending[63:0];
  end

endmodule
