# The regions guide global placement only. The legalizer, given them, moved
# the east end's cells out of the band between the memory rows into the four
# corners of the region box (average displacement 6.3 um, 94 um at most, 20%
# more wire over the whole die), so they are released before it runs.
source $::env(TOP_FLOW)/region_release.tcl

# The port nets were held through global placement only.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
