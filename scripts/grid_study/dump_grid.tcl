# Every supply wire and via of a database as CSV, to compare two grids
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out "net,layer,kind,x0,y0,x1,y1,via,shape"
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          set params [$via getViaParams]
          set shape "[$params getNumCutRows] x [$params getNumCutCols]"
        } else {
          set via [$box getTechVia]
          set shape tech
        }
        puts $out [join [list $net_name [[$via getBottomLayer] getName] via {*}$corners [$via getName] $shape] ,]
      } else {
        puts $out [join [list $net_name [[$box getTechLayer] getName] wire {*}$corners {} [$box getWireShapeType]] ,]
      }
    }
  }
}
close $out
