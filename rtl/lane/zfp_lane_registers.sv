// Lane register block behind the ring station.
module zfp_lane_registers
  import zfp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [ADDR_W-1:0] reg_addr,
  input  logic [DATA_W-1:0] reg_wdata,
  output logic [DATA_W-1:0] reg_rdata,
  output logic              reg_err,
  input  logic              sat_set
);

  logic status_sat;
  logic hit_status;

  assign hit_status = reg_addr == REG_STATUS;
  assign reg_rdata  = hit_status ? DATA_W'(status_sat) : '0;
  assign reg_err    = !hit_status;

  // A new saturation in the same cycle as the clear wins, so it is not lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_sat <= 1'b0;
    end else if (sat_set) begin
      status_sat <= 1'b1;
    end else if (reg_req && reg_write && hit_status && reg_wdata[0]) begin
      status_sat <= 1'b0;
    end
  end

endmodule
