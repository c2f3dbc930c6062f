// Address lane: start, stride step or scaled index of one element per group
//
// The lane register holds the address of the lane's current element. A
// strided command starts it at origin plus the lane's own offset and then
// steps it by the distance to the lane's next element, which the command
// control gives as 16 or 32 strides, plus or minus one stride. An indexed
// command sets it to origin plus the index, already scaled by the element
// size.
module vlsu_tile_lane
  import vlsu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic start,
  input  logic indexed,
  input  logic step_long,
  input  logic step_add,
  input  logic step_subtract,
  input  logic [ADDR_W-1:0] origin,
  input  logic [STRIDE_W-1:0] stride,
  input  logic [IDX_W+2:0] scaled_index,
  output logic [ADDR_W-1:0] addr
);

  // First element of lane l is 16*(l>>1) + (l&1) strides past the origin.
  localparam logic OFFSET_SIXTEEN = LANE[1];
  localparam logic OFFSET_ONE = LANE[0];

  logic [ADDR_W-1:0] operand_base;
  logic [ADDR_W-1:0] operand_scaled;
  logic [ADDR_W-1:0] operand_stride;
  logic carry;
  logic [ADDR_W-1:0] addr_next;
  logic gated_clk;

  // operands
  always_comb begin
    if (indexed) begin
      operand_base = origin;
      operand_scaled = ADDR_W'(scaled_index);
      operand_stride = '0;
      carry = 1'b0;
    end else if (start) begin
      operand_base = origin;
      operand_scaled = OFFSET_SIXTEEN ? stride << 4 : '0;
      operand_stride = OFFSET_ONE ? stride : '0;
      carry = 1'b0;
    end else begin
      operand_base = addr;
      operand_scaled = step_long ? stride << 5 : stride << 4;
      if (step_subtract) begin
        operand_stride = ~stride;
      end else if (step_add) begin
        operand_stride = stride;
      end else begin
        operand_stride = '0;
      end
      carry = step_subtract;
    end
  end

  assign addr_next = operand_base + operand_scaled + operand_stride + ADDR_W'(carry);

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
