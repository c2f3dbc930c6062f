// Configuration ring segment of one tile, on ring_clk
module vlsu_tile_ring
  import vlsu_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic shift_en,
  input  logic serial_in,
  output logic serial_out,
  output logic [HASH_BITS*MASK_W-1:0] segment
);

  localparam int SEGMENT_W = HASH_BITS * MASK_W;

  logic gate_enable;
  logic gated_clk;

  assign gate_enable = shift_en || !ring_rst_n;

  vlsu_clock_gate u_gate (
    .clk        (ring_clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!ring_rst_n) begin
      segment <= '0;
    end else begin
      segment <= {segment[SEGMENT_W-2:0], serial_in};
    end
  end

  assign serial_out = segment[SEGMENT_W-1];

endmodule
