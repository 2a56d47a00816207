# The fences only steer global placement. Tree, repair and hold buffers join no group, and the legalizer would
# push them out of a fence, so the fences go once the cells are placed.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

global_connect
