# Grid ECO on the routed top: denser and wider M8 and M9, M1 to M7 as routed

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc supply_shapes {block levels} {
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [[$via getBottomLayer] getName]
          set name [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
          set name wire
        }
        if {$layer ni $levels} continue
        lappend shapes [list $net_name $layer $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set lower_layers {M1 M2 M3 M4 M5 M6}
set lower_before [supply_shapes $block $lower_layers]
set m7_before [supply_shapes $block M7]

# Rip up the supply grid and its M9 pins
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

source $::env(TOP_FLOW)/floorplan_plan.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid up to M7, as routed
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set m7_pitch 10.8
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 1.0

# M8 at its widest (2.0 um) every 6.0 um per net, 1.0 um apart. pdngen
# trims M7 to its outermost M8 connection, and a longer M7 would reach into
# the signal routing, so the first VDD strap stays at 8.53 um and the 29
# pairs end below the routed VSS straps' top over the tiles (181.57 um).
set m8_pitch 6.0
set m8_pairs 29
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing [expr {$m8_pitch / 2 - 2.0}] -pitch $m8_pitch -offset 8.45 \
  -starts_with POWER -number_of_straps $m8_pairs

# M9 pairs every 10 um, VDD centred 2.5 um west of each bump column and VSS
# 2.5 um east, so that every 16 um pad covers two straps of its own net
set m9_pitch 10.0
set m9_offset [expr {$::plan(bump_x0) - $m9_pitch / 4 - $::plan(core_inset)}]
set m9_offset [expr {$m9_offset - floor($m9_offset / $m9_pitch) * $m9_pitch}]
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing [expr {$m9_pitch / 2 - 4.0}] -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells vlsu_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeregfile_32x46} -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# M1 to M6 must come back unchanged, M8 complete, and every M7 strap inside its routed extent
if {[supply_shapes $block $lower_layers] ne $lower_before} {
  error "grid ECO: the supply shapes on M1 to M6 changed"
}
foreach shape $m7_before {
  lassign $shape net_name layer name x_min y_min x_max y_max
  lappend m7_extent($net_name,$name,$x_min,$x_max) [list $y_min $y_max]
}
foreach net_name {VDD VSS} {
  set straps 0
  foreach shape [supply_shapes $block M8] {
    if {[lindex $shape 0] eq $net_name && [lindex $shape 2] eq "wire"} {
      incr straps
    }
  }
  if {$straps != $m8_pairs} {
    error "grid ECO: $straps M8 straps of $net_name, not $m8_pairs"
  }
}
set shortened 0
foreach shape [supply_shapes $block M7] {
  lassign $shape net_name layer name x_min y_min x_max y_max
  set key $net_name,$name,$x_min,$x_max
  if {$name ne "wire"} {
    set key $net_name,wire,$x_min,$x_max
    foreach candidate [array names m7_extent $net_name,wire,*] {
      lassign [split $candidate ,] - - strap_min strap_max
      if {$x_min >= $strap_min && $x_max <= $strap_max} {
        set key $candidate
      }
    }
  }
  if {![info exists m7_extent($key)]} {
    error "grid ECO: $net_name $name at x [expr {$x_min / double($dbu)}] lies off the routed M7 straps"
  }
  set inside 0
  foreach extent $m7_extent($key) {
    lassign $extent low high
    if {$y_min >= $low && $y_max <= $high} {
      set inside 1
      if {$name eq "wire" && ($y_min != $low || $y_max != $high)} {
        incr shortened
      }
    }
  }
  if {!$inside} {
    error "grid ECO: $net_name $name at x [expr {$x_min / double($dbu)}] y [expr {$y_min / double($dbu)}] to [expr {$y_max / double($dbu)}] runs past the routed M7"
  }
}
puts "grid ECO: M1 to M6 unchanged, $shortened M7 straps shortened, none lengthened"

write_db $::env(ECO_OUT)
