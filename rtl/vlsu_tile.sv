// Address tile: lanes, bank hash and issue window for elements of one tile
module vlsu_tile
  import vlsu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [2:0] tile_id,

  // command broadcast
  input  logic cmd_valid,
  input  logic [TILE_CMD_W-1:0] cmd,
  output logic cmd_done,

  // index pairs
  input  logic [1:0] idx_valid,
  input  logic [2*IDX_W-1:0] idx_data,
  output logic idx_credit,

  // requests and grants
  output logic [1:0] req_valid,
  output logic [2*TILE_REQ_W-1:0] req,
  input  logic [1:0] grant,
  input  logic [CHANNELS*BANKS-1:0] bank_busy,

  // settings
  input  logic [BUSY_W-1:0] load_busy,
  input  logic [BUSY_W-1:0] store_busy,
  input  logic cfg_apply,
  input  logic ring_shift_en,
  input  logic ring_si,
  output logic ring_so,

  // scan
  input  logic scan_en,
  // Chains are stitched into the netlist after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0] scan_out
);

  // Two lanes fall short of two requests a cycle over back-to-back commands,
  // since a group never spans two commands.
  if (LANES < 3 || LANES > 4) begin : g_lanes_check
    $error("vlsu_tile: LANES must be 3 or 4");
  end

  localparam int POPS = (LANES + 1) / 2;
  localparam int POP_W = $clog2(POPS + 1);

  tile_command_t command_in;

  logic [2:0] tile_id_q;
  logic command_valid;
  logic [CID_W-1:0] command_cid;
  logic [1:0] command_mode;
  logic [1:0] command_size;
  logic [ELEM_W-1:0] command_last;
  logic [STRIDE_W-1:0] command_stride;
  logic [ADDR_W-1:0] command_base;
  logic index_push;
  logic [2*IDX_W-1:0] index_data;
  logic [CHANNELS*BANKS-1:0] busy;
  logic command_store;
  logic window_store;
  logic spacing_one;
  logic spacing_two;
  logic apply;

  logic accept;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_load;
  logic lane_from_origin;
  logic [LANES-1:0] lane_add_stride;
  logic [LANES-1:0] lane_subtract_stride;
  logic [ADDR_W-1:0] lane_origin;
  logic [LANES-1:0][ADDR_W-1:0] lane_operand;
  logic [STRIDE_W-1:0] lane_stride;
  logic [LANES-1:0][ADDR_W-1:0] lane_addr;
  logic [LANES-1:0][3:0] lane_channel;
  logic [LANES-1:0][2:0] lane_bank;
  logic [4:0] group_number;
  logic group_slot;
  logic [3:0] index_count;
  logic [2*IDX_W-1:0] index_head;
  logic [2*IDX_W-1:0] index_next;
  logic [POP_W-1:0] index_pop;
  logic [1:0] window_pending;
  logic [1:0][CID_W-1:0] slot_cid;
  logic [HASH_BITS*MASK_W-1:0] segment;

  // input registers
  assign command_in = tile_command_t'(cmd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      index_push <= 1'b0;
      apply <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      index_push <= |idx_valid;
      apply <= cfg_apply;
    end
  end

  always_ff @(posedge clk) begin
    tile_id_q <= tile_id;
    command_cid <= command_in.cid;
    command_mode <= command_in.mode;
    command_size <= command_in.size;
    command_last <= command_in.last;
    command_stride <= command_in.stride;
    command_base <= command_in.base;
    index_data <= idx_data;
    busy <= bank_busy;
    command_store <= command_in.store;
  end

  // bank timing of the window's elements
  // A store is broadcast only to an empty tile, and no command follows it
  // until it is done, so the last command's type is that of every element in
  // the window. The settings change only while the unit is idle, and here
  // only decide how early the window offers an entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_store <= 1'b0;
    end else if (command_valid) begin
      window_store <= command_store;
    end
  end

  always_ff @(posedge clk) begin
    spacing_one <= (window_store ? store_busy : load_busy) != '0;
    spacing_two <= (window_store ? store_busy : load_busy) > BUSY_W'(1);
  end

  // commands
  vlsu_tile_commands #(
    .LANES(LANES)
  ) u_commands (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tile_id           (tile_id_q),
    .cmd_valid         (command_valid),
    .cmd_cid           (command_cid),
    .cmd_mode          (command_mode),
    .cmd_size          (command_size),
    .cmd_last          (command_last),
    .cmd_stride        (command_stride),
    .cmd_base          (command_base),
    .cmd_done          (cmd_done),
    .accept            (accept),
    .lane_valid        (lane_valid),
    .lane_load         (lane_load),
    .lane_from_origin  (lane_from_origin),
    .lane_add_stride   (lane_add_stride),
    .lane_subtract_stride(lane_subtract_stride),
    .lane_origin       (lane_origin),
    .lane_operand      (lane_operand),
    .lane_stride       (lane_stride),
    .group_number      (group_number),
    .group_slot        (group_slot),
    .index_count       (index_count),
    .index_head        (index_head),
    .index_next        (index_next),
    .index_pop         (index_pop),
    .window_pending    (window_pending),
    .slot_cid          (slot_cid)
  );

  // indices
  vlsu_tile_index_fifo #(
    .POPS(POPS)
  ) u_index_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (index_push),
    .push_data(index_data),
    .pop      (index_pop),
    .count    (index_count),
    .head     (index_head),
    .next     (index_next),
    .credit   (idx_credit)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vlsu_tile_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .load           (lane_load[l]),
      .from_origin    (lane_from_origin),
      .add_stride     (lane_add_stride[l]),
      .subtract_stride(lane_subtract_stride[l]),
      .origin         (lane_origin),
      .operand        (lane_operand[l]),
      .stride         (lane_stride),
      .addr           (lane_addr[l])
    );
  end

  // bank hash
  vlsu_tile_hash #(
    .LANES(LANES)
  ) u_hash (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .apply       (apply),
    .segment     (segment),
    .lane_addr   (lane_addr),
    .lane_channel(lane_channel),
    .lane_bank   (lane_bank)
  );

  // issue window
  vlsu_tile_window #(
    .LANES(LANES)
  ) u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tile_id     (tile_id_q),
    .lane_valid  (lane_valid),
    .lane_addr   (lane_addr),
    .lane_channel(lane_channel),
    .lane_bank   (lane_bank),
    .group_number(group_number),
    .group_slot  (group_slot),
    .accept      (accept),
    .slot_cid    (slot_cid),
    .pending     (window_pending),
    .bank_busy   (busy),
    .spacing_one (spacing_one),
    .spacing_two (spacing_two),
    .grant       (grant),
    .req_valid   (req_valid),
    .req         (req)
  );

  // configuration ring
  vlsu_tile_ring u_ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en   (scan_en),
    .shift_en  (ring_shift_en),
    .serial_in (ring_si),
    .serial_out(ring_so),
    .segment   (segment)
  );

  assign scan_out = '0;

endmodule
