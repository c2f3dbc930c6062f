module vlsu
  import vlsu_pkg::*;
#(
  parameter int LANES = 4
) (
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

endmodule
