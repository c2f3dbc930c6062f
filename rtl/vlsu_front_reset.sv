// Reset synchronizers and reset distribution of both clock domains
module vlsu_front_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic core_port_enable,
  output logic ring_flag_rst_n,
  output logic ring_data_rst_n
);

  logic core_sync_rst_n;
  logic ring_sync_rst_n;
  logic ring_delay_rst_n;

  vlsu_reset_sync u_core_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_sync_rst_n)
  );

  vlsu_reset_sync u_ring_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  // Core reset for the tiles, the spine and the front end. One register
  // stage drives the whole fanout, so these flops leave reset on the third
  // clk edge after rst_n rises.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
  end

  // The readies drop as soon as rst_n falls, ahead of the distributed reset.
  assign core_port_enable = core_sync_rst_n;

  // Ring data clears two ring_clk edges after the handshake flags, so a core
  // copy that passed its request check just before a ring reset still reads
  // settled data.
  always_ff @(posedge ring_clk) begin
    ring_delay_rst_n <= ring_sync_rst_n;
    ring_data_rst_n <= ring_delay_rst_n;
  end

  assign ring_flag_rst_n = ring_sync_rst_n;

endmodule
