# Bump feed points for sign-off: points on the M9 straps under each bump pad

read_db $::env(TOP_RESULTS)/2_floorplan.odb
source $::env(TOP_FLOW)/floorplan_plan.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set half [expr {$::plan(bump_size) / 2}]

# M9 straps of each supply net as {x_min y_min x_max y_max} in um
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net_name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

# Four points down each strap's centre line inside the pad
set points(VDD) {}
set points(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
set missing 0
for {set column 0} {$column < $::plan(bump_columns)} {incr column} {
  for {set row 0} {$row < $::plan(bump_rows)} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$::plan(bump_x0) + $column * $::plan(bump_pitch)}]
    set y [expr {$::plan(bump_y0) + $row * $::plan(bump_pitch)}]
    set found 0
    foreach strap $straps($net_name) {
      lassign $strap x_min y_min x_max y_max
      set centre [expr {($x_min + $x_max) / 2}]
      if {$centre < $x - $half || $centre > $x + $half} continue
      foreach offset {-6.0 -2.0 2.0 6.0} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $y_min || $point_y > $y_max} continue
        lappend points($net_name) [format {["M9", %.3f, %.3f]} $centre $point_y]
        incr found
      }
    }
    if {!$found} {
      puts "bump $column,$row ($net_name at $x $y) has no $net_name strap under it"
      incr missing
    }
    incr bumps($net_name)
  }
}
if {$missing} {
  error "$missing bumps have no strap of their net under them"
}

set out [open $::env(BUMP_SOURCES) w]
puts $out "# $bumps(VDD) VDD and $bumps(VSS) VSS bumps, $::plan(bump_size) um pads on a $::plan(bump_pitch) um array"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[\n  [join $points($net_name) ",\n  "],\n\]"
}
close $out
puts "bumps: $bumps(VDD) VDD, $bumps(VSS) VSS, [llength $points(VDD)] and [llength $points(VSS)] feed points in $::env(BUMP_SOURCES)"
