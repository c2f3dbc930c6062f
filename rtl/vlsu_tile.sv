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
  input  logic cfg_apply,
  input  logic ring_shift_en,
  input  logic ring_si,
  output logic ring_so,

  // scan
  input  logic scan_en,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out
);

endmodule
