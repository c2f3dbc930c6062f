// Head segment of the configuration ring and the update handshake.
// On ring_clk, ring_update raises update_request, which stays high until the
// acknowledge comes back. On clk, a synchronized request holds dispatch until
// the unit is idle, then cfg_apply pulses once, the tiles and the bank-timing
// copy here take the ring's contents, and the acknowledge stays high until the
// request falls. ring_busy covers the whole handshake and both resets, and a
// core reset cancels an update in progress.
module vlsu_front_ring
  import vlsu_pkg::*;
(
  // ring side
  input  logic ring_clk,
  input  logic ring_flag_rst_n,
  input  logic ring_data_rst_n,
  input  logic ring_si,
  input  logic ring_shift,
  input  logic ring_update,
  output logic ring_busy,
  output logic ring_shift_en,
  output logic segment_so,

  // core side
  input  logic clk,
  input  logic core_rst_n,
  input  logic tiles_idle,
  input  logic tags_idle,
  output logic dispatch_hold,
  output logic cfg_apply,
  output logic [BUSY_W-1:0] load_busy,
  output logic [BUSY_W-1:0] store_busy,

  input  logic scan_en
);

  logic [2*BUSY_W-1:0] segment;
  logic segment_clk;
  logic update_request;
  logic update_ack;
  logic ack_seen;
  logic core_running;
  logic request_seen;
  logic apply_next;
  logic applied;
  logic settings_clk;

  // ring state
  assign ring_busy = !ring_flag_rst_n || !ring_data_rst_n || update_request || ack_seen || !core_running;
  assign ring_shift_en = ring_shift && !ring_busy;

  vlsu_clock_gate u_segment_gate (
    .clk        (ring_clk),
    .enable     (ring_shift_en || !ring_data_rst_n),
    .test_enable(scan_en),
    .gated_clk  (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (!ring_data_rst_n) begin
      segment <= '0;
    end else begin
      segment <= {segment[2*BUSY_W-2:0], ring_si};
    end
  end

  assign segment_so = segment[2*BUSY_W-1];

  // A core reset, once the ring side sees it, cancels the update, so the
  // settings after any core reset are the reset values.
  always_ff @(posedge ring_clk) begin
    if (!ring_flag_rst_n || !core_running) begin
      update_request <= 1'b0;
    end else if (update_request) begin
      update_request <= !ack_seen;
    end else begin
      update_request <= ring_update && !ring_busy;
    end
  end

  vlsu_sync u_ack_sync (
    .clk     (ring_clk),
    .rst_n   (ring_flag_rst_n),
    .async_in(update_ack),
    .sync_out(ack_seen)
  );

  vlsu_sync u_core_reset_sync (
    .clk     (ring_clk),
    .rst_n   (ring_flag_rst_n),
    .async_in(core_rst_n),
    .sync_out(core_running)
  );

  // The request falls within three ring_clk edges of a core reset, which the
  // minimum core reset length covers, so no request is still seen here at
  // the release.
  vlsu_sync u_request_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(update_request),
    .sync_out(request_seen)
  );

  // core handshake
  assign apply_next = request_seen && !update_ack && !cfg_apply && !applied && tiles_idle && tags_idle;

  // The acknowledge rises one cycle after the copy, when a tile that
  // registers cfg_apply has copied too.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_apply <= 1'b0;
      applied <= 1'b0;
      update_ack <= 1'b0;
    end else begin
      cfg_apply <= apply_next;
      applied <= cfg_apply;
      update_ack <= request_seen && (update_ack || applied);
    end
  end

  assign dispatch_hold = (request_seen && !update_ack) || cfg_apply || applied;

  // active bank timing
  vlsu_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (cfg_apply || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!core_rst_n) begin
      load_busy <= RESET_LOAD_BUSY;
      store_busy <= RESET_STORE_BUSY;
    end else begin
      load_busy <= segment[BUSY_W-1:0];
      store_busy <= segment[2*BUSY_W-1:BUSY_W];
    end
  end

endmodule
