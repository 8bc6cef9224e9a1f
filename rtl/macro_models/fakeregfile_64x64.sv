// Simulation model of the 64x64 one-read one-write register file macro.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  // A read of the address written in the same cycle is undefined in the
  // macro, so the model returns unknown data rather than stopping the run: a
  // netlist may start from any state, with both enables high.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // The design drives both ports from one clock, so every write edge must come
  // with a read edge at the same time. A port clock inverted or taken from
  // another branch shows as edges apart, which no output may reveal in time.
  realtime read_edge = 0;
  realtime write_edge = 0;

  always @(posedge rclk) read_edge = $realtime;

  always @(posedge wclk) write_edge = $realtime;

  always @(negedge rclk) begin
    if (write_edge != read_edge) begin
      $error("register file %m: write clock rose at %0t, read clock at %0t", write_edge, read_edge);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
