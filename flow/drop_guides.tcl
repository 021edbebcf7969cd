# Placement guides removed after global placement, so later cells settle beside their loads, then the trees
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
source $::env(ACQ_FLOW_DIR)/place_gates.tcl
source $::env(ACQ_FLOW_DIR)/trees.tcl
