# Top power grid variants for the grid study, set from the environment
source $::env(TOP_FLOW)/floorplan_plan.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

set m7_pitch 10.8
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 1.0

# M7 straps over each tracking memory column, offset from its west (pin) edge
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
if {[setting TRACK_M7_VDD ""] ne ""} {
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    lappend columns [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  }
  foreach column [lsort -real -unique $columns] {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -nets VDD -pitch $m7_pitch -number_of_straps 1 \
      -offset [expr {$column + $::env(TRACK_M7_VDD) - $core_x}]
    if {[setting TRACK_M7_VSS ""] ne ""} {
      add_pdn_stripe -grid top -layer M7 -width 0.544 -nets VSS -pitch $m7_pitch -number_of_straps 1 \
        -offset [expr {$column + $::env(TRACK_M7_VSS) - $core_x}]
    }
  }
}

set m8_width [setting M8_WIDTH 1.6]
set m8_pitch [setting M8_PITCH 12.5]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch \
  -offset [setting M8_OFFSET 2.0]

# M9 pairs, either evenly spread (uniform) or in sets whose first pair stays under the pad
set m9_width [setting M9_WIDTH 1.6]
if {[setting M9_MODE sets] eq "uniform"} {
  set m9_pitch [setting M9_PITCH 10.0]
  set m9_offset [expr {$::plan(bump_x0) - $m9_pitch / 4 - $core_x}]
  set m9_offset [expr {$m9_offset - floor($m9_offset / $m9_pitch) * $m9_pitch}]
  add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
    -offset $m9_offset -starts_with POWER
} else {
  set m9_pitch [expr {$::plan(bump_pitch) / 2}]
  set m9_sets [setting M9_SETS 1]
  set m9_offset [expr {$::plan(bump_x0) - 4.0 - $m9_width / 2 - $::plan(core_inset)}]
  while {$m9_offset > $m9_pitch / $m9_sets} {
    set m9_offset [expr {$m9_offset - $m9_pitch / $m9_sets}]
  }
  for {set set_index 0} {$set_index < $m9_sets} {incr set_index} {
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {8.0 - $m9_width}] -pitch $m9_pitch \
      -offset [expr {$m9_offset + $set_index * $m9_pitch / $m9_sets}] -starts_with POWER
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -name tiles -macro -cells vlsu_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# index buffers
define_pdn_grid -name memories -macro -cells {fakeram7_64x256} -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# tracking memories
define_pdn_grid -name tracking -macro -cells {fakeregfile_32x46} -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid tracking -layer M5 -width 0.12 -spacing 0.072 -pitch [setting TRACK_M5_PITCH 2.16] \
  -offset [setting TRACK_M5_OFFSET 0.3]
add_pdn_connect -grid tracking -layers {M4 M5}
if {[setting TRACK_M6_PITCH ""] ne ""} {
  add_pdn_stripe -grid tracking -layer M6 -width [setting TRACK_M6_WIDTH 0.288] -spacing [setting TRACK_M6_SPACING 0.096] \
    -pitch $::env(TRACK_M6_PITCH) -offset [setting TRACK_M6_OFFSET 0.513]
  add_pdn_connect -grid tracking -layers {M6 M7} -cut_pitch 0.078
}
add_pdn_connect -grid tracking -layers {M5 M6}
if {[setting TRACK_M7_PITCH ""] ne ""} {
  add_pdn_stripe -grid tracking -layer M7 -width [setting TRACK_M7_WIDTH 0.544] -spacing [setting TRACK_M7_SPACING 0.5] \
    -pitch $::env(TRACK_M7_PITCH) -offset [setting TRACK_M7_OFFSET 2.24] -starts_with [setting TRACK_M7_FIRST GROUND]
  add_pdn_connect -grid tracking -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid tracking -layers {M7 M8}
}
