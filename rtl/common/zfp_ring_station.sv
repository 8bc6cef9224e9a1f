// Register ring station: frame shift register and handshake into the clk domain.
module zfp_ring_station
  import zfp_pkg::*;
#(
  parameter logic [7:0] KIND = 8'd0
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_si,
  input  logic        ring_en,
  input  logic        ring_upd,
  output logic        ring_so,
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  index,
  output logic        reg_req,
  output logic        reg_write,
  output logic [13:0] reg_addr,
  output logic [63:0] reg_wdata,
  input  logic [63:0] reg_rdata,
  input  logic        reg_err
);

  localparam int DONE_BIT = 80;
  localparam int NAK_BIT  = 82;

  // RING DOMAIN

  logic [FRAME_W-1:0] frame;
  logic [1:0]         held_op;     // request held for the clk side
  logic [ADDR_W-1:0]  held_addr;
  logic [DATA_W-1:0]  held_data;
  logic               busy;        // update taken, result not yet in the frame
  logic               req;
  logic               wait_ack_low;
  logic               ack_ring;
  logic               main_rst_ring;
  logic               update;
  logic               finish;
  logic               nak_now;

  logic              req_main;
  logic              ack;
  logic              armed;       // req seen low since reset
  logic              perform;
  logic              local_hit;
  logic              local_err;
  logic [DATA_W-1:0] local_rdata;
  logic [DATA_W-1:0] scratch;
  logic [DATA_W-1:0] id_value;
  logic              op_valid;
  logic [DATA_W-1:0] result_data;
  logic              result_err;
  logic              result_nak;

  // ack and rst are synchronized without reset so that they show the true
  // clk-side state straight after a ring reset.
  zfp_sync #(.WIDTH(2)) u_to_ring (
    .clk (ring_clk),
    .rst (1'b0),
    .d   ({ack, rst}),
    .q   ({ack_ring, main_rst_ring})
  );

  assign update  = ring_upd && !ring_en && !ring_rst && !busy && frame[1:0] != RING_NOP;
  assign nak_now = update && main_rst_ring;
  assign finish  = busy && req && (ack_ring || main_rst_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy         <= 1'b0;
      req          <= 1'b0;
      wait_ack_low <= 1'b1;
    end else begin
      if (update && !main_rst_ring) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end

      if (finish) begin
        req <= 1'b0;
      end else if (busy && !req && !wait_ack_low && !ack_ring) begin
        req <= 1'b1;
      end

      if (finish) begin
        wait_ack_low <= 1'b1;
      end else if (!ack_ring) begin
        wait_ack_low <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (update && !main_rst_ring) begin
      held_op   <= frame[1:0];
      held_addr <= frame[15:2];
      held_data <= frame[79:16];
    end
  end

  // frame, no reset
  always_ff @(posedge ring_clk) begin
    if (ring_en) begin
      frame <= {ring_si, frame[FRAME_W-1:1]};
    end else if (nak_now) begin
      frame[NAK_BIT:DONE_BIT] <= 3'b100;
      frame[FRAME_W-1]        <= 1'b0;
    end else if (finish && !ring_rst) begin
      if (main_rst_ring && !ack_ring) begin
        frame[NAK_BIT:DONE_BIT] <= 3'b100;
      end else begin
        frame[NAK_BIT:DONE_BIT] <= {result_nak, result_err, !result_nak};
        if (held_op == RING_READ && !result_nak) begin
          frame[79:16] <= result_data;
        end
      end
      frame[FRAME_W-1] <= 1'b0;
    end
  end

  assign ring_so = frame[0];

  // CLK DOMAIN

  zfp_sync #(.WIDTH(1)) u_to_main (
    .clk (clk),
    .rst (1'b0),
    .d   (req),
    .q   (req_main)
  );

  assign id_value  = ID_BASE | ({56'd0, KIND} << 24) | ({56'd0, index} << 16);
  assign op_valid  = held_op == RING_READ || held_op == RING_WRITE;
  assign perform   = req_main && !ack && armed && !rst;
  assign local_hit = held_addr == REG_ID || held_addr == REG_SCRATCH;

  assign reg_write = held_op == RING_WRITE;
  assign reg_addr  = held_addr;
  assign reg_wdata = held_data;
  assign reg_req   = perform && op_valid && !local_hit;

  always_comb begin
    local_rdata = '0;
    local_err   = 1'b0;
    if (held_addr == REG_ID) begin
      local_rdata = id_value;
      local_err   = reg_write;
    end else begin
      local_rdata = scratch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack   <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (!req_main) begin
        armed <= 1'b1;
      end

      if (!ack && req_main) begin
        ack <= 1'b1;
      end else if (ack && !req_main) begin
        ack <= 1'b0;
      end
    end
  end

  // A request still standing from before the clk-side reset is answered with
  // nak and not performed, so that neither side waits for the other. The
  // result words hold during the reset, because the ring side may still be
  // taking an answer given just before it.
  always_ff @(posedge clk) begin
    if (!ack && req_main && !rst) begin
      result_nak <= !armed;
      if (!op_valid) begin
        result_err  <= 1'b1;
        result_data <= '0;
      end else if (local_hit) begin
        result_err  <= local_err;
        result_data <= local_err ? '0 : local_rdata;
      end else begin
        result_err  <= reg_err;
        result_data <= reg_err ? '0 : reg_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (perform && op_valid && reg_write && held_addr == REG_SCRATCH) begin
      scratch <= held_data;
    end
  end

endmodule
