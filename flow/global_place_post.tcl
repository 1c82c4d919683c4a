# Port buffers added by global placement join the supply nets
global_connect

# The unit regions only guide global placement. Repair and clock buffers join no group, and the
# placers keep such cells out of every region, so the regions go before any later step.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
