// Address lane: start, stride step or scaled index of one element per group
//
// The lane register holds the address of the lane's current element. The
// group register supplies a prepared operand for it: the lane's offset from
// the origin for the first group of a strided command, 16 or 32 strides for
// every later group, or the scaled index of an indexed command. One stride is
// added or taken away where the distance is 17 or 31 strides.
module vlsu_tile_lane
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic from_origin,
  input  logic add_stride,
  input  logic subtract_stride,
  input  logic [ADDR_W-1:0] origin,
  input  logic [ADDR_W-1:0] operand,
  input  logic [STRIDE_W-1:0] stride,
  output logic [ADDR_W-1:0] addr
);

  logic [ADDR_W-1:0] operand_base;
  logic [ADDR_W-1:0] operand_stride;
  logic [ADDR_W-1:0] addr_next;
  logic gated_clk;

  // operands
  assign operand_base = from_origin ? origin : addr;

  always_comb begin
    if (subtract_stride) begin
      operand_stride = ~stride;
    end else if (add_stride) begin
      operand_stride = stride;
    end else begin
      operand_stride = '0;
    end
  end

  assign addr_next = operand_base + operand + operand_stride + ADDR_W'(subtract_stride);

  // lane register
  vlsu_clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    addr <= addr_next;
  end

endmodule
