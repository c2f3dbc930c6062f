# Placement blockages in the narrow channels beside the tiles

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set tiles {}
set west_members {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vlsu_tile { lappend tiles $inst; lappend west_members $inst }
    fakeram7_64x256 { lappend west_members $inst }
  }
}

# A tile or index buffer and the next tile east of it in the same row leave a
# channel at most 10 um wide that only the ring crosses. Cells placed there
# would be cut off from the spine, so each such channel gets a hard blockage.
set blocked 0
foreach west $west_members {
  set west_box [$west getBBox]
  foreach east $tiles {
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap <= 0 || $gap > 10.5 * $dbu} continue
    set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
    set top [expr {min([$west_box yMax], [$east_box yMax])}]
    if {$top <= $bottom} continue
    odb::dbBlockage_create $block [$west_box xMax] $bottom [$east_box xMin] $top
    incr blocked
  }
}
utl::info FLW 830 "floorplan: $blocked channel blockages"
