# Memories clocked ahead of their registers
# Every memory input has a 50 ps hold check, and the tree clocks each memory
# one buffer after its registers, so the index buffers' 1,024 write-data,
# address and enable pins needed delay chains: R22 placed 592 hold cells in
# the south index channel alone, at 97% local density, where most of its
# detailed-route violations stayed. Each memory clock buffer now takes its
# clock from the tree node about 80 ps ahead of where the builder put it.
# The read side keeps its hold: the memories' clock to output is 218 ps
# (fakeram7_64x256) against a register hold of a few ps.
set skew_target 80.0
set skew_moved 0
foreach buffer [$block getInsts] {
  if {![string match clkmem_* [$buffer getName]]} continue
  set input [$buffer findITerm A]
  set arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]

  # walk up the tree while the node's input is late enough
  set net [$input getNet]
  set chosen $net
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set node [$driver getInst]
    if {![string match BUF* [[$node getMaster] getName]]} break
    set node_input [$node findITerm A]
    set node_arrival [get_property [get_pins [$node getName]/A] arrival_max_rise]
    if {$node_arrival eq "" || $arrival - $node_arrival > $skew_target} {
      set chosen [$node_input getNet]
      break
    }
    set net [$node_input getNet]
    set chosen $net
  }
  if {$chosen ne [$input getNet]} {
    $input disconnect
    $input connect $chosen
    incr skew_moved
  }
}
utl::info FLW 877 "cts: $skew_moved memory clock buffers moved up the tree"
estimate_parasitics -placement
