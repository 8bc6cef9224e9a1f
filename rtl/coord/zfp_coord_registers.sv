// Coordinator register block behind the ring station.
module zfp_coord_registers
  import zfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] reg_wdata,        // bits 63:16 are not defined in any register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] reg_rdata,
  output logic        reg_err,

  input  logic        running,         // an RB is between its first and last step
  input  logic        halted,
  input  logic        rb_last_step,    // pulse: the last step of an RB was issued
  input  logic        zero_event,      // pulse: a layer norm came out zero
  input  logic [2:0]  zero_layer,
  input  logic        sat_event,       // pulse: a step error saturated

  output logic [1:0]  halt_mode,
  output logic [15:0] halt_count,
  output logic        halt_after_rb,   // an RB was in progress at the CONTROL write
  output logic [16:0] rbs_since_write  // saturates at 2^16
);

  logic [31:0] rb_done;
  logic        zero_norm;
  logic        err_sat;
  logic [7:0]  zero_layers;
  logic        write_control;
  logic        write_halt_count;
  logic        write_status;

  // DECODE

  assign write_control    = reg_req && reg_write && reg_addr == REG_CONTROL;
  assign write_halt_count = reg_req && reg_write && reg_addr == REG_HALT_COUNT;
  assign write_status     = reg_req && reg_write && reg_addr == REG_COORD_STATUS;

  always_comb begin
    reg_rdata = '0;
    reg_err   = 1'b0;
    case (reg_addr)
      REG_CONTROL: begin
        reg_rdata[1:0] = halt_mode;
      end
      REG_HALT_COUNT: begin
        reg_rdata[15:0] = halt_count;
      end
      REG_COORD_STATUS: begin
        reg_rdata[0]    = halted;
        reg_rdata[1]    = zero_norm;
        reg_rdata[2]    = err_sat;
        reg_rdata[15:8] = zero_layers;
      end
      REG_RB_DONE: begin
        reg_rdata[31:0] = rb_done;
        reg_err         = reg_write;
      end
      default: begin
        reg_err = 1'b1;
      end
    endcase
  end

  // HALT CONTROL

  always_ff @(posedge clk) begin
    if (rst) begin
      halt_mode       <= 2'd0;
      halt_count      <= '0;
      halt_after_rb   <= 1'b0;
      rbs_since_write <= '0;
    end else begin
      if (write_control) begin
        halt_mode       <= reg_wdata[1:0];
        halt_after_rb   <= running;
        rbs_since_write <= {16'd0, rb_last_step};
      end else if (rb_last_step && !rbs_since_write[16]) begin
        rbs_since_write <= rbs_since_write + 17'd1;
      end
      if (write_halt_count) begin
        halt_count <= reg_wdata[15:0];
      end
    end
  end

  // COUNTERS AND STICKY STATUS

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_done     <= '0;
      zero_norm   <= 1'b0;
      err_sat     <= 1'b0;
      zero_layers <= '0;
    end else begin
      if (rb_last_step) begin
        rb_done <= rb_done + 32'd1;
      end
      if (write_status) begin
        zero_norm   <= zero_norm && !reg_wdata[1];
        err_sat     <= err_sat && !reg_wdata[2];
        zero_layers <= zero_layers & ~reg_wdata[15:8];
      end
      if (zero_event) begin
        zero_norm               <= 1'b1;
        zero_layers[zero_layer] <= 1'b1;
      end
      if (sat_event) begin
        err_sat <= 1'b1;
      end
    end
  end

endmodule
