# Top power grid: M1 and M2 rails, M5 and M6 over the standard cells, M7 over
# everything down onto the tiles' M6 pins, M8 and M9 up to the bumps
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

# M8 and M9 carry power only. Each bump column has a VDD and a VSS M9 strap
# 8 um apart under its 16 um pad, and a second pair halfway to the next column.
set m8_pitch 12.5
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$m8_pitch / 2 - 1.6}] -pitch $m8_pitch -offset 2.0
set m9_offset [expr {$::plan(bump_x0) - 4.0 - 0.8 - $::plan(core_inset)}]
while {$m9_offset > $::plan(bump_pitch) / 2} {
  set m9_offset [expr {$m9_offset - $::plan(bump_pitch) / 2}]
}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 6.4 -pitch [expr {$::plan(bump_pitch) / 2}] \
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
define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeregfile_32x46} -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
