# Regions, clock wires and memory clock pins ahead of the tree builder

# The tree's buffers belong to no region group, so the regions go first.
source $::env(TOP_FLOW)/region_release.tcl

# The platform's clock estimate is 51 ohm/um. The tree runs on M4 to M7, so
# the builder sizes for M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# The builder would put the memories on a macro tree of their own, balanced
# apart from the registers and clocked well ahead of them. Their clock pins
# come off the net here and go onto the nearest register leaf after the tree.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 870 "cts: [$inst getName]/$pin_name has no clock net"
    }
    lappend ::memory_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 871 "cts: [llength $::memory_clock_pins] memory clock pins held off the tree"
