// One-read one-write 64x64 register file on a single clock.
module zfp_rf64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // Scan shift must leave the stored words as they are, so that an array dump
  // can follow a scan dump, and shifted data never meets the macro's pins.
  logic ren_held;
  logic wen_held;

  assign ren_held = ren && !scan_en;
  assign wen_held = wen && !scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren_held),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen_held),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
