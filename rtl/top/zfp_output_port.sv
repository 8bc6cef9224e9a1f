// Weight output port: drain FIFO and the wt_ pin registers.
module zfp_output_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        od_valid,
  input  logic        od_last,
  input  logic [63:0] od_data,
  output logic        od_ready,
  output logic        wt_valid,
  input  logic        wt_ready,
  output logic        wt_last,
  output logic [63:0] wt_data,
  output logic        set_sent    // one-cycle pulse per wt_last transfer
);

  localparam int DEPTH     = 8;
  localparam int IN_FLIGHT = 6;   // beats that can arrive after od_ready falls

  // DRAIN FIFO

  logic [64:0] fifo [DEPTH];
  logic [2:0]  wr_ptr;
  logic [2:0]  rd_ptr;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        push;
  logic        pop;
  logic        load;

  assign push       = od_valid;
  assign count_next = count + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == 4'(DEPTH)));
    end
  end

  always_ff @(posedge clk) begin
    if (push && !rst) begin
      fifo[wr_ptr] <= {od_last, od_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      count    <= '0;
      od_ready <= 1'b0;
    end else begin
      wr_ptr   <= wr_ptr + 3'(push);
      rd_ptr   <= rd_ptr + 3'(pop);
      count    <= count_next;
      od_ready <= count_next <= 4'(DEPTH - IN_FLIGHT);
    end
  end

  // PIN REGISTERS

  // wt_ready must steer the output registers in the cycle of the transfer,
  // because a valid beat is held until it is taken and never sent twice.
  logic wt_ready_q;
  logic wt_last_q;

  assign load = !wt_valid || wt_ready;
  assign pop  = load && count != 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_valid <= 1'b0;
      wt_last  <= 1'b0;
    end else if (load) begin
      wt_valid <= count != 0;
      wt_last  <= count != 0 && fifo[rd_ptr][64];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      wt_data <= fifo[rd_ptr][63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_ready_q <= 1'b0;
      wt_last_q  <= 1'b0;
      set_sent   <= 1'b0;
    end else begin
      wt_ready_q <= wt_ready;
      wt_last_q  <= wt_valid && wt_last;
      set_sent   <= wt_ready_q && wt_last_q;
    end
  end

endmodule
