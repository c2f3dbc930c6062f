// Dispatch of queued commands to the tile broadcast.
// Each tile holds at most two commands, and a counter per tile tracks them
// from dispatch to the tile's cmd_done. A store, and the command after it,
// waits until every counter is zero. The fields that only the channels need
// travel beside the broadcast to the command table in the spine stage.
module vlsu_front_dispatch
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // queue head
  input  logic head_valid,
  input  logic [$bits(command_t)-23:0] head,
  output logic head_pop,

  input  logic dispatch_hold,
  input  logic [TILES-1:0] cmd_done,

  // first broadcast stage
  output logic broadcast_valid,
  output tile_command_t broadcast,
  output logic [15:0] broadcast_info,

  output logic indexed_valid,
  output logic [ELEM_W-1:0] indexed_last,
  output logic tiles_idle
);

  command_t command;
  logic unused_reserved;
  logic [1:0] mode;
  logic [TILES-1:0] has_credit;
  logic [TILES-1:0] drained;
  logic [TILES-1:0] empty;
  logic store_outstanding;
  logic dispatch;
  logic [CID_W-1:0] cid;
  logic [1:0] outstanding [TILES];
  logic broadcast_clk;

  assign command = command_t'({22'b0, head});
  assign unused_reserved = ^command.reserved;
  // mode 3 runs as unit stride
  assign mode = command.mode == MODE_INDEXED || command.mode == MODE_STRIDED ? command.mode : MODE_UNIT;

  // tile credits
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign has_credit[t] = outstanding[t] != 2'd2 || cmd_done[t];
    assign drained[t] = outstanding[t] == 2'd0 || (outstanding[t] == 2'd1 && cmd_done[t]);
    assign empty[t] = outstanding[t] == 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[t] <= 2'd0;
      end else begin
        outstanding[t] <= outstanding[t] + {1'b0, dispatch} - {1'b0, cmd_done[t]};
      end
    end
  end

  assign tiles_idle = &empty;

  // store ordering
  assign dispatch = head_valid && !dispatch_hold && (&has_credit)
                 && (!(command.store || store_outstanding) || (&drained));
  assign head_pop = dispatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_outstanding <= 1'b0;
      cid <= '0;
      broadcast_valid <= 1'b0;
    end else begin
      if (dispatch) begin
        store_outstanding <= command.store;
        cid <= cid + 1'b1;
      end
      broadcast_valid <= dispatch;
    end
  end

  // broadcast register
  vlsu_clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (dispatch),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast.cid <= cid;
    broadcast.store <= command.store;
    broadcast.mode <= mode;
    broadcast.size <= command.size;
    broadcast.last <= command.last;
    broadcast.stride <= command.stride;
    broadcast.base <= command.base;
    broadcast_info <= {command.store, command.size, command.vreg, command.tag};
  end

  // index reader feed
  assign indexed_valid = dispatch && mode == MODE_INDEXED;
  assign indexed_last = command.last;

endmodule
