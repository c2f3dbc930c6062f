# Ahead of the top's final report: resistance of the top layers, then the
# threshold swaps: setup, then slew and hold
source $::env(PROJECT_ROOT)/flow/top/layer_rc.tcl
source $::env(PROJECT_ROOT)/flow/common/final_vt_swap.tcl
source $::env(PROJECT_ROOT)/flow/common/final_vt_hold.tcl
