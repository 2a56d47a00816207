# The record write mux's region only steers global placement. Repair buffers join no group, and the legalizer pushed
# eleven of the mux's cells out of it, so the region goes once the cells are placed. The egress strip stays fenced.
set block [ord::get_db_block]
set group [$block findGroup record_write_mux]
if {$group ne "NULL"} {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

source $::env(FLOW_LIB)/supply.tcl
