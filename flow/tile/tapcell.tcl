# Well taps and end caps for vlsu_tile

# The kit's tap cell doubles as the end cap. Taps stand every 20 um in a
# checkerboard, so every cell has a tap well inside the 30 um rule on both wells.
set tap_master [lindex $::env(TAP_CELL_NAME) 0]
if {[[ord::get_db] findMaster $tap_master] eq "NULL"} {
  utl::error FLW 711 "tap cell $tap_master is not in the loaded libraries"
}

tapcell \
  -distance 20 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 2 \
  -halo_width_y 2

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} { incr taps }
}
puts "tapcell: $taps taps and end caps of $tap_master"
