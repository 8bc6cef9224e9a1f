// Holds each residual pair from its read until its update, 14 cycles later.
module zfp_residual_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [63:0] word_in,
  input  logic        read,
  output logic [31:0] antenna_out   // low antenna after a read, high one the cycle after
);

  // Pairs are written on every other edge at most and read back exactly 14
  // edges later. Seven entries indexed by a free-running count modulo 7 give
  // each pair its own entry for that time, with no tag to carry.
  localparam int ENTRIES = 7;

  logic [63:0] entry [ENTRIES];
  logic [2:0]  index;
  logic [63:0] selected;
  logic [31:0] high;

  always_ff @(posedge clk) begin
    if (rst || index == 3'(ENTRIES - 1)) begin
      index <= '0;
    end else begin
      index <= index + 3'd1;
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (index == 3'(i)) begin
        selected = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write && index == 3'(i)) begin
        entry[i] <= word_in;
      end
    end
    if (read) begin
      antenna_out <= selected[31:0];
      high        <= selected[63:32];
    end else begin
      antenna_out <= high;
    end
  end

endmodule
