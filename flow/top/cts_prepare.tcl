# Regions, clock wires and memory clock pins ahead of the tree builder

# The tree's buffers belong to no region group, so the regions go first.
source $::env(TOP_FLOW)/region_release.tcl

# The platform's clock estimate is 51 ohm/um. The tree runs on M4 to M7, so
# the builder sizes for M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# The builder puts macros on a tree of their own, balanced apart from the
# registers: the memories were clocked well ahead of their registers, and
# when their pins were instead hung on the nearest register leaf after the
# tree, one leaf drove 16 memory pins and 15 clock gates over 378 fF (422 ps
# of slew). Each memory gets a clock buffer beside its clock pins instead.
# The builder then treats the buffer's input as one more sink, like a clock
# gate's, and balances it with the registers; the memory is clocked one
# buffer after them.
set block [ord::get_db_block]
set memory_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$memory_buffer_master eq "NULL"} {
  utl::error FLW 870 "cts: no BUFx4f_ASAP7_75t_L for the memory clocks"
}
set memory_buffers 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} { lappend clock_pins $iterm }
  }
  if {![llength $clock_pins]} {
    utl::error FLW 872 "cts: [$inst getName] has no clock pin"
  }
  set root [[lindex $clock_pins 0] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $clock_pins {
    if {[$iterm getNet] ne $root || $root eq "NULL"} {
      utl::error FLW 873 "cts: [$inst getName] clock pins are not on one clock net"
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      utl::error FLW 874 "cts: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set pin_x [expr {$sum_x / [llength $clock_pins]}]
  set pin_y [expr {$sum_y / [llength $clock_pins]}]
  set name "clkmem_$memory_buffers"
  set buffer [odb::dbInst_create $block $memory_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  # West of the pins, which stand on the memory's west edge; the tree's
  # legalization moves it onto a free site.
  set macro_box [$inst getBBox]
  set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 3000 : [$macro_box xMax] + 2500}]
  $buffer setLocation [expr {max(0, $x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr memory_buffers
}
utl::info FLW 871 "cts: $memory_buffers memory clock buffers beside their pins"

# Clock taps, one for each quarter of the die along the spine
# Left to itself, the builder split clk's 3,212 register sinks into halves
# of equal count, not of equal area, and hung leaves at the east end on
# branches near the die's middle: the wires of up to 330 um were buffered
# after balancing and the east-end port registers came 159 ps after the
# mean. Every sink but the tiles now moves onto the tap of its quarter, so
# each tap's tree spans one quarter and the builder balances the four taps
# and the tiles from the clock pin.
set clock_net [$block findNet clk]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set die [$block getDieArea]
set tap_count 4
set quarter [expr {double([$die dx]) / $tap_count}]
set spine_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set tap_nets {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  set buffer [odb::dbInst_create $block $tap_master "clktap_$tap"]
  set net [odb::dbNet_create $block "clktap_${tap}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {[$die xMin] + round(($tap + 0.5) * $quarter)}] $spine_middle
  $buffer setPlacementStatus PLACED
  lappend tap_nets $net
}
set tap_sinks 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match clktap_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set tap [expr {min($tap_count - 1, int(($x - [$die xMin]) / $quarter))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $tap]
  incr tap_sinks
}
utl::info FLW 875 "cts: $tap_sinks clock sinks on $tap_count taps"
