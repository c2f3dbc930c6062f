// Bank hash: active masks and the fold of every lane address
//
// The seven masks are copied from the ring segment in the cycle that apply is
// high and return to the reset fold on rst_n. Each lane address is folded into
// a channel and a bank in the same cycle that the window takes it.
module vlsu_tile_hash
  import vlsu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic apply,
  input  logic [HASH_BITS*MASK_W-1:0] segment,
  input  logic [LANES-1:0][ADDR_W-1:0] lane_addr,
  output logic [LANES-1:0][3:0] lane_channel,
  output logic [LANES-1:0][2:0] lane_bank
);

  logic gate_enable;
  logic gated_clk;
  logic [HASH_BITS-1:0][MASK_W-1:0] mask;

  // active masks
  assign gate_enable = apply || !rst_n;

  vlsu_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int h = 0; h < HASH_BITS; h++) begin
        mask[h] <= reset_mask(h);
      end
    end else begin
      mask <= segment;
    end
  end

  // fold, bits 3:0 channel and 6:4 bank
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [HASH_BITS-1:0] fold;

    for (genvar h = 0; h < HASH_BITS; h++) begin : g_bit
      assign fold[h] = ^(lane_addr[l][ADDR_W-1:3] & mask[h]);
    end

    assign lane_channel[l] = fold[3:0];
    assign lane_bank[l] = fold[6:4];
  end

endmodule
