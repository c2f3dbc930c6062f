# Routed top with its supply grid rebuilt from another grid script
read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# rip up the grid and its M9 pins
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

source $::env(GRID_PDN)
pdngen -failed_via_report $::env(OUT_DIR)/failed_vias.rpt

write_db $::env(OUT_DIR)/6_final.odb
