# Port stages held at their edges by placement regions
source $::env(TOP_FLOW)/floorplan_plan.tcl

set ::region_block [ord::get_db_block]
set ::region_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Names carry hierarchy as '/' or '.' and escaped brackets, so they are
# compared in one plain form.
proc plain_name {inst} {
  return [string map {\\ "" / .} [$inst getName]]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::region_block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getBBox]
    }
  }
  return $found
}

proc um {value} {
  return [expr {round($value * $::region_dbu)}]
}

# One region with its group, every standard cell whose name matches a pattern.
# The boxes shrink onto the site and row grid, because the legalizer checks
# a cell's snapped outline against them.
proc make_region {name boxes patterns} {
  set region [odb::dbRegion_create $::region_block $name]
  $region setRegionType EXCLUSIVE
  set site [um $::plan(site)]
  set row [um $::plan(row)]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    odb::dbBox_create $region \
      [expr {(([um $x_min] + $site - 1) / $site) * $site}] [expr {(([um $y_min] + $row - 1) / $row) * $row}] \
      [expr {([um $x_max] / $site) * $site}] [expr {([um $y_max] / $row) * $row}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::region_block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set inst_name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 860 "regions: nothing matches the $name region"
  }
  utl::info FLW 861 "regions: $name holds $members cells in [llength $boxes] boxes"
}

# Port buffers are made here rather than at global placement, so that each
# joins the region of its pin edge. Left out of the groups, the placer found
# no pull on them across a region and left them near the die centre, 300 um
# from their pins.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
set pin_strip 0.0
set halo 1.08
set inset $::plan(core_inset)

# West head: command queue, index front end, ring head and the last
# completion stage, between the index buffer pairs. The channel of each pair,
# which their pin edges face, is left out: with it in the region the index
# entries and their hold cells filled it to 97% of a 10 um square, where the
# detailed route did not converge (run R22).
set buffers [macros_of fakeram7_64x256]
set south_top 0
set north_bottom [um $::plan(die_height)]
set buffer_east 0
foreach box $buffers {
  set buffer_east [expr {max($buffer_east, [$box xMax])}]
  if {[$box yMin] < [um [expr {$::plan(die_height) / 2}]]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set head_east [expr {$buffer_east / double($::region_dbu)}]
set west_boxes [list [list [expr {$inset + $pin_strip}] [expr {$south_top / double($::region_dbu) + $halo}] \
  $head_east [expr {$north_bottom / double($::region_dbu) - $halo}]]]
make_region west_head $west_boxes [list {u_command_queue.*} {u_index.*} {u_ring.*} \
  {u_channels.u_completion.g_stage\[2\].*}]

# East end: channel request and return registers with the tracking memory
# logic, and the first completion stage, which reads the memories. The whole
# east end is one box, memory rows included. With the band alone, the ports
# packed into its corners beside the memories' pin edges at over 80% density,
# while the die corners above and below the memory rows stayed empty.
set memory_west [um $::plan(die_width)]
foreach box [macros_of fakeregfile_32x46] {
  set memory_west [expr {min($memory_west, [$box xMin])}]
}
set east_edge [expr {$::plan(die_width) - $inset - $pin_strip}]
set east_boxes [list [list [expr {$memory_west / double($::region_dbu)}] $inset \
  $east_edge [expr {$::plan(die_height) - $inset}]]]
make_region east_end $east_boxes [list {u_channels.g_port\[*\].*} {u_channels.u_completion.g_stage\[0\].*}]

# Each port buffer joins the region on its pin's side.
set middle [um [expr {$::plan(die_width) / 2}]]
set buffered 0
foreach bterm [$::region_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set group [$::region_block findGroup [expr {[[$bterm getBBox] xMin] < $middle ? "west_head" : "east_end"}]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {input*} [$inst getName]] || [string match {output*} [$inst getName]]} {
      if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getName] ne "" && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr buffered
      }
    }
  }
}
# The port nets are held until detailed placement, or the placer's buffer
# removal takes the port buffers again. The scan ports stay free for the
# chain stitching after global placement.
foreach bterm [$::region_block getBTerms] {
  if {[string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 864 "regions: $buffered port buffers joined their edge's region"
