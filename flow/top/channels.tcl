# No rows in the narrow channels beside the tiles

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

# Channels between each west instance and each east one whose facing edges
# stand at most max_gap um apart and overlap in height
proc channels_between {wests easts max_gap} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach west $wests {
    set west_box [$west getBBox]
    foreach east $easts {
      set east_box [$east getBBox]
      set gap [expr {[$east_box xMin] - [$west_box xMax]}]
      if {$gap <= 0 || $gap > $max_gap * $dbu} continue
      set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
      set top [expr {min([$west_box yMax], [$east_box yMax])}]
      if {$top <= $bottom} continue
      lappend found [list [$west_box xMax] $bottom [$east_box xMin] $top]
    }
  }
  return $found
}

# A tile or index buffer and the next tile east of it in the same row leave a
# channel at most 10 um wide that only the ring crosses. Cells placed there
# would be cut off from the spine. A placement blockage is not enough, since
# the end caps in those rows then fail the placement check, so the row
# segments go with their end caps and taps.
set channels [channels_between $west_members $tiles 10.5]

# The tracking memories stand 4.72 um apart with their pins on their west
# edges, so each gap between two of them is the only way out for the pins
# of the memory east of it. Cells placed there take the tracks those pins
# need, so the gaps get no rows either.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} { lappend memories $inst }
}
lappend channels {*}[channels_between $memories $memories 5.0]

# Within a channel's width and reaching into its height
proc inside_channel {box channels} {
  foreach channel $channels {
    lassign $channel x_min y_min x_max y_max
    if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      return 1
    }
  }
  return 0
}

set removed_rows 0
foreach row [$block getRows] {
  if {[inside_channel [$row getBBox] $channels]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[inside_channel [$inst getBBox] $channels]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
utl::info FLW 830 "floorplan: [llength $channels] channels, $removed_rows row segments and $removed_cells end caps and taps removed"
