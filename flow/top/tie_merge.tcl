# One tie cell of each kind per memory, ahead of global route
#
# The flow gives every tied input its own tie cell beside its load. Each
# tracking memory has 46 write-mask inputs tied high and the unused entry
# bits of its write data tied low, so about 200 tie cells stood in the
# 4.32 um gap west of its pin edge, and the detailed router found no path
# for some of the memory's pins through them (DRT-0255 in run R19). Here the
# tied inputs of each memory share one tie cell of each kind; the others go.
# Fails if a tie cell that would go drives anything else.

set block [ord::get_db_block]
set kept_ties 0
set removed_ties 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  set keep [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} continue
    set kind [[$driver getMaster] getName]
    if {![string match TIEHI* $kind] && ![string match TIELO* $kind]} continue
    set kind [string range $kind 0 4]
    if {![dict exists $keep $kind]} {
      dict set keep $kind $net
      incr kept_ties
      continue
    }
    set kept_net [dict get $keep $kind]
    if {$net eq $kept_net} continue
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads != 1} {
      utl::error FLW 890 "tie merge: [$driver getName] drives $loads loads, not only [$inst getName]"
    }
    $iterm disconnect
    $iterm connect $kept_net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_ties
  }
}
if {$kept_ties == 0} {
  utl::error FLW 891 "tie merge: no memory input is tied"
}
utl::info FLW 892 "tie merge: $removed_ties tie cells removed, $kept_ties kept at the memories"
