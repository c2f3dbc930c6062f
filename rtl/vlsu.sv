module vlsu
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // vector issue
  input  logic vi_cmd_valid,
  input  logic [127:0] vi_cmd_data,
  output logic vi_cmd_ready,
  input  logic vi_idx_valid,
  input  logic vi_idx_last,
  input  logic [255:0] vi_idx_data,
  output logic vi_idx_ready,

  // completions
  output logic [15:0] cp_valid,
  output logic [15:0] cp_store,
  output logic [16*VREG_W-1:0] cp_vreg,
  output logic [16*ELEM_W-1:0] cp_elem,
  output logic [16*TAG_W-1:0] cp_tag,
  output logic [16*2-1:0] cp_size,
  output logic [16*3-1:0] cp_offset,

  // memory channels
  output logic [15:0] ch_req_valid,
  output logic [16*48-1:0] ch_req_data,
  input  logic [15:0] ch_rsp_valid,
  input  logic [16*TRACK_TAG_W-1:0] ch_rsp_tag,
  input  logic [15:0] ch_credit,

  // configuration ring
  input  logic ring_si,
  input  logic ring_shift,
  input  logic ring_update,
  output logic ring_so,
  output logic ring_busy,

  // scan
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int COMMAND_W = $bits(command_t) - 22;

  // resets
  logic core_rst_n;
  logic core_port_enable;
  logic ring_flag_rst_n;
  logic ring_data_rst_n;

  // command path
  logic head_valid;
  logic [COMMAND_W-1:0] head;
  logic head_pop;
  logic dispatch_hold;
  logic broadcast_valid;
  tile_command_t broadcast;
  logic [15:0] broadcast_info;
  logic spine_command_valid;
  tile_command_t spine_command;
  logic [4*16-1:0] cmd_info;
  logic tiles_idle;
  logic indexed_valid;
  logic [ELEM_W-1:0] indexed_last;

  // index path
  logic [2*TILES-1:0] row_valid;
  logic [2*TILES*IDX_W-1:0] row_data;
  logic [2*TILES-1:0] spine_row_valid;
  logic [2*TILES*IDX_W-1:0] spine_row_data;

  // tile returns
  logic [TILES-1:0] tile_cmd_done;
  logic [TILES-1:0] tile_idx_credit;
  logic [TILES-1:0] spine_cmd_done;
  logic [TILES-1:0] spine_idx_credit;

  // requests and grants
  logic [REQUESTERS-1:0] req_valid;
  logic [REQUESTERS*TILE_REQ_W-1:0] req;
  logic [REQUESTERS-1:0] grant;
  logic [CHANNELS*BANKS-1:0] bank_busy;
  logic tags_idle;

  // settings
  logic cfg_apply;
  logic ring_shift_en;
  logic [BUSY_W-1:0] load_busy;
  logic [BUSY_W-1:0] store_busy;
  logic [BUSY_W-1:0] tile_load_busy;
  logic [BUSY_W-1:0] tile_store_busy;
  logic [TILES:0] ring_chain;
  logic [2:0] unused_tile_scan [TILES];
  logic unused_inputs;

  vlsu_front_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .core_port_enable(core_port_enable),
    .ring_flag_rst_n (ring_flag_rst_n),
    .ring_data_rst_n (ring_data_rst_n)
  );

  // command front end
  vlsu_front_command_queue #(
    .WIDTH(COMMAND_W)
  ) u_command_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_enable (core_port_enable),
    .scan_en     (scan_en),
    .vi_cmd_valid(vi_cmd_valid),
    .vi_cmd_data (vi_cmd_data[COMMAND_W-1:0]),
    .vi_cmd_ready(vi_cmd_ready),
    .head_valid  (head_valid),
    .head        (head),
    .head_pop    (head_pop)
  );

  vlsu_front_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head           (head),
    .head_pop       (head_pop),
    .dispatch_hold  (dispatch_hold),
    .cmd_done       (spine_cmd_done),
    .broadcast_valid(broadcast_valid),
    .broadcast      (broadcast),
    .broadcast_info (broadcast_info),
    .indexed_valid  (indexed_valid),
    .indexed_last   (indexed_last),
    .tiles_idle     (tiles_idle)
  );

  // index front end
  vlsu_front_index u_index (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_enable  (core_port_enable),
    .scan_en      (scan_en),
    .vi_idx_valid (vi_idx_valid),
    .vi_idx_last  (vi_idx_last),
    .vi_idx_data  (vi_idx_data),
    .vi_idx_ready (vi_idx_ready),
    .command_valid(indexed_valid),
    .command_last (indexed_last),
    .idx_credit   (spine_idx_credit),
    .row_valid    (row_valid),
    .row_data     (row_data)
  );

  vlsu_front_spine u_spine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .command_valid_in(broadcast_valid),
    .command_in      (broadcast),
    .command_info_in (broadcast_info),
    .command_valid   (spine_command_valid),
    .command         (spine_command),
    .cmd_info        (cmd_info),
    .row_valid_in    (row_valid),
    .row_data_in     (row_data),
    .row_valid       (spine_row_valid),
    .row_data        (spine_row_data),
    .cmd_done_in     (tile_cmd_done),
    .idx_credit_in   (tile_idx_credit),
    .cmd_done        (spine_cmd_done),
    .idx_credit      (spine_idx_credit)
  );

  // configuration ring head and update handshake
  vlsu_front_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_flag_rst_n(ring_flag_rst_n),
    .ring_data_rst_n(ring_data_rst_n),
    .ring_si        (ring_si),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_busy      (ring_busy),
    .ring_shift_en  (ring_shift_en),
    .segment_so     (ring_chain[0]),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .tiles_idle     (tiles_idle),
    .tags_idle      (tags_idle),
    .dispatch_hold  (dispatch_hold),
    .cfg_apply      (cfg_apply),
    .load_busy      (load_busy),
    .store_busy     (store_busy),
    .scan_en        (scan_en)
  );

  assign ring_so = ring_chain[TILES];

  // The tiles take the bank timings from a copy of their own, so that the
  // timing registers stay beside the arbiters, whose timers they load. The
  // copy follows a cycle later, which only delays how early a window offers
  // an entry, and the timings change only while the unit is idle anyway.
  always_ff @(posedge clk) begin
    tile_load_busy <= load_busy;
    tile_store_busy <= store_busy;
  end

  // tiles
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    vlsu_tile u_tile (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .ring_clk     (ring_clk),
      .ring_rst_n   (ring_data_rst_n),
      .tile_id      (3'(t)),
      .cmd_valid    (spine_command_valid),
      .cmd          (spine_command),
      .cmd_done     (tile_cmd_done[t]),
      .idx_valid    (spine_row_valid[2*t +: 2]),
      .idx_data     (spine_row_data[2*IDX_W*t +: 2*IDX_W]),
      .idx_credit   (tile_idx_credit[t]),
      .req_valid    (req_valid[2*t +: 2]),
      .req          (req[2*TILE_REQ_W*t +: 2*TILE_REQ_W]),
      .grant        (grant[2*t +: 2]),
      .bank_busy    (bank_busy),
      .load_busy    (tile_load_busy),
      .store_busy   (tile_store_busy),
      .cfg_apply    (cfg_apply),
      .ring_shift_en(ring_shift_en),
      .ring_si      (ring_chain[t]),
      .ring_so      (ring_chain[t+1]),
      .scan_en      (scan_en),
      .scan_in      (3'b000),
      .scan_out     (unused_tile_scan[t])
    );
  end

  // arbiters, crossbar, tracking memories and completions
  vlsu_channels u_channels (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req         (req),
    .grant       (grant),
    .bank_busy   (bank_busy),
    .cmd_info    (cmd_info),
    .load_busy   (load_busy),
    .store_busy  (store_busy),
    .tags_idle   (tags_idle),
    .ch_req_valid(ch_req_valid),
    .ch_req_data (ch_req_data),
    .ch_rsp_valid(ch_rsp_valid),
    .ch_rsp_tag  (ch_rsp_tag),
    .ch_credit   (ch_credit),
    .cp_valid    (cp_valid),
    .cp_store    (cp_store),
    .cp_vreg     (cp_vreg),
    .cp_elem     (cp_elem),
    .cp_tag      (cp_tag),
    .cp_size     (cp_size),
    .cp_offset   (cp_offset)
  );

  // Scan chains are stitched after synthesis, and the reserved command bits
  // are ignored.
  assign scan_out = '0;
  assign unused_inputs = ^{vi_cmd_data[127:COMMAND_W], scan_in};

endmodule
