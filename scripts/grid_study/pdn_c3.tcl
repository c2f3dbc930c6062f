# Top power grid, variant c3: denser M8 and M9, and M5 and M7 straps of its own over each tracking memory
source $::env(TOP_FLOW)/floorplan_plan.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, its M9 straps the supply pins under the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs every 10.8 um: see the grid plan for the pitch over the crossbar
set m7_pitch 10.8
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 1.0

# Each tracking memory column gets its own VDD and VSS M7 strap over the
# memory's east half, 4.4 and 5.3 um from its pin edge. Its 10.7 mA per rail
# at 1.25 times the gather power otherwise runs along M6 to the straps in
# the gaps. The pin edge keeps its 2.24 um to the nearest strap.
set track_columns {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend track_columns [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  }
}
foreach column [lsort -real -unique $track_columns] {
  foreach {net_name edge_offset} {VDD 4.4 VSS 5.3} {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -nets $net_name -pitch $m7_pitch -number_of_straps 1 \
      -offset [expr {$column + $edge_offset - $::plan(core_inset)}]
  }
}

# M8 and M9 carry power only. M8 is at its widest (2.0 um) on the densest
# pitch that keeps the 1.0 um wide-metal spacing.
set m8_pitch 6.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing [expr {$m8_pitch / 2 - 2.0}] -pitch $m8_pitch -offset 2.0

# M9 pairs every 10 um, VDD centred 2.5 um west of each bump column and VSS
# 2.5 um east, so that every 16 um pad covers two straps of its own net
set m9_pitch 10.0
set m9_offset [expr {$::plan(bump_x0) - $m9_pitch / 4 - $::plan(core_inset)}]
set m9_offset [expr {$m9_offset - floor($m9_offset / $m9_pitch) * $m9_pitch}]
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing [expr {$m9_pitch / 2 - 4.0}] -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER

# Via arrays above M6 at the pitches the rule deck accepts
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: the top's M7 lands on their M6 supply pins
define_pdn_grid -name tiles -macro -cells vlsu_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply pins reach the M5 straps that pass over them
define_pdn_grid -name memories -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# tracking memories: a VDD and VSS M5 pair every 0.54 um over the M4 pins
define_pdn_grid -name tracking -macro -cells fakeregfile_32x46 -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid tracking -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid tracking -layers {M4 M5}
add_pdn_connect -grid tracking -layers {M5 M6}
