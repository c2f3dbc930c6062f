# Scan chains for vlsu_tile, stitched in placement order
source $::env(PROJECT_ROOT)/flow/common/scan_insert.tcl

# Two core chains and the ring chain
scan_stitch_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] ring_clk}
}

global_connect
estimate_parasitics -placement
