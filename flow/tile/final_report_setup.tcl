# Ahead of the tile's final report: the threshold swaps, setup, then slew
# and hold. The second outline's route left a BUFx10 net of 86 loads at
# 322 ps at SS and 337 ps at FF after the setup swap (limit 320 ps).
source $::env(PROJECT_ROOT)/flow/common/final_vt_swap.tcl
source $::env(PROJECT_ROOT)/flow/common/final_vt_hold.tcl
