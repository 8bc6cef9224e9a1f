// Ping-pong output buffer: filled by the gather, drained in address order on od_.
module zfp_output_buffer
  import zfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,        // holds the RAMs' enables off in shift

  input  logic        claim,          // a gather of column 0 takes the next buffer
  output logic        claim_free,     // the next buffer to take is empty

  input  logic        ob_valid,       // registered port inputs
  input  logic [6:0]  ob_addr,
  input  logic [63:0] ob_data,

  input  logic        od_ready,       // registered port input
  output logic        od_valid,
  output logic        od_last,
  output logic [63:0] od_data
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    FULL
  } buffer_state_t;

  buffer_state_t state [2];
  logic          claim_sel;
  logic          fill_sel;
  logic          drain_sel;
  logic [6:0]    fill_count;
  logic [7:0]    read_addr;           // bit 7: every address of the buffer was read
  logic          read_issue;
  logic          last_beat_out;
  logic          read_at_pins;        // read request in the pin registers
  logic          read_in_macro;       // rdata valid now
  logic          read_sel;
  logic          read_last_pins;
  logic          read_last;
  logic [64:0]   queue [QUEUE_DEPTH];
  logic [1:0]    queue_head;
  logic [1:0]    queue_tail;
  logic [2:0]    queue_count;
  logic          queue_push;
  logic          queue_pop;
  logic          read_credit;
  logic          read_sel_pins;

  // MACRO PIN REGISTERS

  logic          ram_ce    [2];
  logic          ram_we    [2];
  logic [6:0]    ram_addr  [2];
  logic [63:0]   ram_wdata;
  logic [63:0]   ram_rdata [2];

  for (genvar index = 0; index < 2; index++) begin : g_ram
    zfp_ram128x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ram_ce[index]),
      .we      (ram_we[index]),
      .addr    (ram_addr[index]),
      .wdata   (ram_wdata),
      .rdata   (ram_rdata[index])
    );
  end

  assign read_issue = state[drain_sel] == FULL && !read_addr[7] && read_credit;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (rst) begin
        ram_ce[index] <= 1'b0;
        ram_we[index] <= 1'b0;
      end else begin
        ram_ce[index] <= (ob_valid && fill_sel == index[0]) || (read_issue && drain_sel == index[0]);
        ram_we[index] <= ob_valid && fill_sel == index[0];
      end
      if (ob_valid && fill_sel == index[0]) begin
        ram_addr[index] <= ob_addr;
      end else if (read_issue && drain_sel == index[0]) begin
        ram_addr[index] <= read_addr[6:0];
      end
    end
    if (ob_valid) begin
      ram_wdata <= ob_data;
    end
  end

  // BUFFER STATE

  always_ff @(posedge clk) begin
    if (rst) begin
      state[0]   <= EMPTY;
      state[1]   <= EMPTY;
      claim_sel  <= 1'b0;
      fill_sel   <= 1'b0;
      drain_sel  <= 1'b0;
      fill_count <= '0;
      read_addr  <= '0;
    end else begin
      if (claim) begin
        state[claim_sel] <= FILLING;
        claim_sel        <= !claim_sel;
      end
      if (ob_valid) begin
        fill_count <= fill_count + 7'd1;
        if (fill_count == 7'(RB_BEATS - 1)) begin
          state[fill_sel] <= FULL;
          fill_sel        <= !fill_sel;
        end
      end
      if (read_issue) begin
        read_addr <= read_addr + 8'd1;
      end
      if (last_beat_out) begin
        state[drain_sel] <= EMPTY;
        drain_sel        <= !drain_sel;
        read_addr        <= '0;
      end
    end
  end

  assign claim_free = state[claim_sel] == EMPTY;

  // READ PIPELINE AND QUEUE

  // Reads are issued only against free queue entries, counting those still in
  // the macro, so every beat read is held until od_ready lets it out.
  assign read_credit = 3'(queue_count) + 3'(read_at_pins) + 3'(read_in_macro) < 3'(QUEUE_DEPTH);
  assign queue_push  = read_in_macro;
  assign queue_pop   = od_ready && queue_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_at_pins  <= 1'b0;
      read_in_macro <= 1'b0;
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
    end else begin
      read_at_pins  <= read_issue;
      read_in_macro <= read_at_pins;
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    read_sel_pins  <= drain_sel;
    read_last_pins <= read_addr[6:0] == 7'(RB_BEATS - 1);
    read_sel       <= read_sel_pins;
    read_last      <= read_last_pins;
    if (queue_push) begin
      queue[queue_tail] <= {read_last, ram_rdata[read_sel]};
    end
  end

  // DRAIN PORT

  always_ff @(posedge clk) begin
    if (rst) begin
      od_valid <= 1'b0;
      od_last  <= 1'b0;
    end else begin
      od_valid <= queue_pop;
      od_last  <= queue_pop && queue[queue_head][64];
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      od_data <= queue[queue_head][63:0];
    end
  end

  assign last_beat_out = queue_pop && queue[queue_head][64];

endmodule
