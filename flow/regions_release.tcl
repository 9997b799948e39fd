# ----------------------------------------------------------------------------
# regions_release.tcl : release the units' regions after global placement
# ----------------------------------------------------------------------------

# Cells stay where global placement put them; later buffers and legalisation
# are free to use the whole core.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
