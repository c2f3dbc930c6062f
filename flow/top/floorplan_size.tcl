# Die and core outline from the floorplan plan
source $::env(TOP_FLOW)/floorplan_plan.tcl

set inset $::plan(core_inset)
set ::env(DIE_AREA) [list 0 0 $::plan(die_width) $::plan(die_height)]
set ::env(CORE_AREA) [list $inset $inset [expr {$::plan(die_width) - $inset}] [expr {$::plan(die_height) - $inset}]]
utl::info FLW 810 "floorplan: die $::plan(die_width) x $::plan(die_height) um, head $::plan(head_width), tile rows $::plan(row_width), east end $::plan(end_width), spine $::plan(spine_bottom) to $::plan(spine_top)"
