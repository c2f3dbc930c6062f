# Ahead of the top's final report: resistance of the top layers, then the
# threshold swap
source $::env(PROJECT_ROOT)/flow/top/layer_rc.tcl
source $::env(PROJECT_ROOT)/flow/common/final_vt_swap.tcl
