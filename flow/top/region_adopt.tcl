# Repair buffers that stand inside a region join its group before legalization.
# They belong to no group, and the legalizer would otherwise move them out of
# the region, up to its full width away from the cells they serve.
set block [ord::get_db_block]
set adopted 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set boxes [$region getBoundaries]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach boundary $boxes {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
}
# The port nets were held through global placement only.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
utl::info FLW 862 "regions: $adopted cells inside a region joined its group"
