// Top-level ring station and its status and counter registers.
module zfp_top_registers
  import zfp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic ring_si,
  input  logic ring_en,
  input  logic ring_upd,
  output logic ring_so,
  input  logic frame_early,
  input  logic frame_late,
  input  logic rb_closed,
  input  logic set_sent
);

  logic        reg_req;
  logic        reg_write;
  logic [13:0] reg_addr;
  logic [63:0] reg_wdata;
  logic [63:0] reg_rdata;
  logic        reg_err;

  zfp_ring_station #(.KIND(KIND_TOP)) u_station (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .ring_si   (ring_si),
    .ring_en   (ring_en),
    .ring_upd  (ring_upd),
    .ring_so   (ring_so),
    .clk       (clk),
    .rst       (rst),
    .index     (8'd0),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  // DECODE

  logic [1:0]  status;        // {frame_late, frame_early}
  logic [15:0] frame_errors;
  logic [31:0] rb_in;
  logic [31:0] rb_out;
  logic        write_status;
  logic        write_errors;

  assign write_status = reg_req && reg_write && reg_addr == REG_STATUS;
  assign write_errors = reg_req && reg_write && reg_addr == REG_FRAME_ERRORS;

  always_comb begin
    reg_rdata = '0;
    reg_err   = 1'b0;
    case (reg_addr)
      REG_STATUS:       reg_rdata[1:0]  = status;
      REG_FRAME_ERRORS: reg_rdata[15:0] = frame_errors;
      REG_RB_IN: begin
        reg_rdata[31:0] = rb_in;
        reg_err         = reg_write;
      end
      REG_RB_OUT: begin
        reg_rdata[31:0] = rb_out;
        reg_err         = reg_write;
      end
      default:          reg_err = 1'b1;
    endcase
  end

  // REGISTERS

  // A framing event wins over a W1C write in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (write_status ? status & ~reg_wdata[1:0] : status) | {frame_late, frame_early};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_errors <= '0;
    end else if (write_errors) begin
      frame_errors <= reg_wdata[15:0];
    end else if ((frame_early || frame_late) && frame_errors != 16'hffff) begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_in  <= '0;
      rb_out <= '0;
    end else begin
      rb_in  <= rb_in + 32'(rb_closed);
      rb_out <= rb_out + 32'(set_sent);
    end
  end

endmodule
