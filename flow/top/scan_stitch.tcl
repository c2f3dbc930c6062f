# Top scan chains through the top's own flops and the tiles' chains,
# stitched after global placement
source $::env(PROJECT_ROOT)/flow/common/scan_insert.tcl
source $::env(TOP_FLOW)/floorplan_plan.tcl

set ::scan_block [ord::get_db_block]

# Tile chains: core chains 0 and 1 and the ring chain 2 of tile t
proc tile_by_index {index} {
  foreach inst [$::scan_block getInsts] {
    if {[[$inst getMaster] getName] eq "vlsu_tile" && [tile_index [$inst getName]] == $index} {
      return $inst
    }
  }
  utl::error FLW 850 "scan: no tile $index"
}

# Output net of a tile chain, made if the pin has none
proc tile_chain_output {tile chain} {
  set iterm [$tile findITerm "scan_out\[$chain\]"]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$tile getName]_scan_out_$chain"]
    $iterm connect $net
  }
  return $net
}

# Input pin of a tile chain, freed from its tie cell
proc tile_chain_input {tile chain} {
  set iterm [$tile findITerm "scan_in\[$chain\]"]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_remove_dangling $old
  }
  return $iterm
}

# Top flops in the given order from net, and the net after the last one
proc stitch_flops {net flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_q"]
      $output connect $net
    }
  }
  return $net
}

# One top chain: the port, the outbound flops in snake order west to east,
# the tile chains, the homebound flops east to west, and the scan output port
proc stitch_top_chain {scan_in scan_out outbound tile_chains homebound} {
  set net [stitch_flops [scan_input_net $scan_in] [scan_order $outbound]]
  foreach {tile_index chain} $tile_chains {
    set tile [tile_by_index $tile_index]
    [tile_chain_input $tile $chain] connect $net
    set net [tile_chain_output $tile $chain]
  }
  set net [stitch_flops $net [lreverse [scan_order $homebound]]]
  set length [expr {[llength $outbound] + [llength $homebound]}]
  set buffer_input [scan_output_buffer $scan_out BUFx2_ASAP7_75t_L]
  $buffer_input connect $net
  set buffer [$buffer_input getInst]
  if {![$buffer isPlaced]} {
    set pin_box [[$::scan_block findBTerm $scan_out] getBBox]
    $buffer setLocation [$pin_box xMax] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "scan: chain $scan_in to $scan_out, $length top flops, tile chains {$tile_chains}"
}

# top scan flops by clock root, west to east
set by_clock [dict create clk {} ring_clk {}]
foreach inst [$::scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 851 "scan: [$inst getName] is already stitched"
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {![dict exists $by_clock $root]} {
    utl::error FLW 852 "scan: [$inst getName] is clocked from $root, which has no chain"
  }
  dict lappend by_clock $root [list [lindex [scan_centre $inst] 0] $inst]
}
foreach clock {clk ring_clk} {
  set sorted($clock) [lmap entry [lsort -integer -index 0 [dict get $by_clock $clock]] { lindex $entry 1 }]
}

# Core chains: six interleaved shares of the top's flops, so that every share
# spans the die. Each chain runs east through half its share, through its
# tile chains and back west through the other half, so that it ends on a top
# flop near its scan_out pin. Ended at a tile, a chain's last path ran 500 um
# to the west edge within the port budget of the functional mode.
set core_tiles {
  {0 0 0 1 1 0}
  {1 1 2 0 2 1}
  {3 0 3 1}
  {7 0 7 1 6 0}
  {6 1 5 0 5 1}
  {4 0 4 1}
}
for {set k 0} {$k < 6} {incr k} {
  set outbound {}
  set homebound {}
  set position 0
  foreach inst [lrange $sorted(clk) $k end] {
    if {$position % 6 == 0} {
      if {$position % 12 == 0} {
        lappend outbound $inst
      } else {
        lappend homebound $inst
      }
    }
    incr position
  }
  stitch_top_chain "scan_in\[$k\]" "scan_out\[$k\]" $outbound [lindex $core_tiles $k] $homebound
}

# Ring chains: the ring's own flops in two shares, then the north row's and
# the south row's ring chains in ring order.
set total [llength $sorted(ring_clk)]
set half [expr {$total / 2}]
stitch_top_chain {scan_in[6]} {scan_out[6]} [lrange $sorted(ring_clk) 0 [expr {$half - 1}]] {0 2 1 2 2 2 3 2} {}
stitch_top_chain {scan_in[7]} {scan_out[7]} [lrange $sorted(ring_clk) $half end] {4 2 5 2 6 2 7 2} {}

global_connect
