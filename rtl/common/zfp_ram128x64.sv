// Single-port 128x64 SRAM.
module zfp_ram128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Scan shift must leave the stored words as they are, so that an array dump
  // can follow a scan dump, and shifted data never meets the macro's pins.
  logic ce_held;
  logic we_held;

  assign ce_held = ce && !scan_en;
  assign we_held = we && !scan_en;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_held),
    .we_in   (we_held),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
