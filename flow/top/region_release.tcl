# The regions have placed the port logic at its edges. Later repairs add
# buffers that belong to no group, so the regions go before they run.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 863 "regions: $released groups released after placement"
