// Shared sizes and formats of the load/store unit
package vlsu_pkg;

  // sizes
  localparam int ADDR_W = 40;
  localparam int STRIDE_W = 40;
  localparam int IDX_W = 32;
  localparam int ELEM_W = 8;
  localparam int VREG_W = 5;
  localparam int TAG_W = 8;
  localparam int TILES = 8;
  localparam int CHANNELS = 16;
  localparam int BANKS = 8;
  localparam int REQUESTERS = 2 * TILES;
  localparam int TRACK_TAG_W = 5;
  localparam int TRACK_DEPTH = 32;
  localparam int CHANNEL_CREDITS = 16;
  localparam int CID_W = 2;
  localparam int HASH_BITS = 7;
  localparam int MASK_W = ADDR_W - 3;
  localparam int BUSY_W = 4;

  // command modes
  localparam logic [1:0] MODE_UNIT = 2'd0;
  localparam logic [1:0] MODE_STRIDED = 2'd1;
  localparam logic [1:0] MODE_INDEXED = 2'd2;

  // command word on vi_cmd_data, bits 127:106 reserved
  typedef struct packed {
    logic [21:0] reserved;
    logic [TAG_W-1:0] tag;
    logic [VREG_W-1:0] vreg;
    logic store;
    logic [1:0] mode;
    logic [1:0] size;
    logic [ELEM_W-1:0] last;
    logic [STRIDE_W-1:0] stride;
    logic [ADDR_W-1:0] base;
  } command_t;

  // command as broadcast to the tiles
  typedef struct packed {
    logic [CID_W-1:0] cid;
    logic store;
    logic [1:0] mode;
    logic [1:0] size;
    logic [ELEM_W-1:0] last;
    logic [STRIDE_W-1:0] stride;
    logic [ADDR_W-1:0] base;
  } tile_command_t;

  // request from a tile's request register to the arbiters
  typedef struct packed {
    logic [3:0] channel;
    logic [2:0] bank;
    logic [CID_W-1:0] cid;
    logic [ELEM_W-1:0] elem;
    logic [ADDR_W-1:0] addr;
  } tile_request_t;

  localparam int TILE_CMD_W = $bits(tile_command_t);
  localparam int TILE_REQ_W = $bits(tile_request_t);

  // channel request on ch_req_data
  typedef struct packed {
    logic store;
    logic [1:0] size;
    logic [TRACK_TAG_W-1:0] tag;
    logic [ADDR_W-1:0] addr;
  } channel_request_t;

  // tracking memory row, bits 45:27 are written as zero
  typedef struct packed {
    logic [18:0] unused;
    logic store;
    logic [2:0] offset;
    logic [1:0] size;
    logic [ELEM_W-1:0] elem;
    logic [VREG_W-1:0] vreg;
    logic [TAG_W-1:0] tag;
  } track_entry_t;

  // Reset hash: output bit h (channel bits 0 to 3, then bank bits 0 to 2)
  // is the parity of address bits 3+h, 10+h, 17+h and so on.
  function automatic logic [MASK_W-1:0] reset_mask(input int unsigned bit_index);
    logic [MASK_W-1:0] mask;
    mask = '0;
    for (int unsigned position = bit_index; position < MASK_W; position = position + 7) begin
      mask[position] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [BUSY_W-1:0] RESET_LOAD_BUSY = 4'd4;
  localparam logic [BUSY_W-1:0] RESET_STORE_BUSY = 4'd6;

endpackage
