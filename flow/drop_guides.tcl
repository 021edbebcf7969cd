# Guides steer global placement only
# The placer keeps every other cell out of a guide, so the buffers that repair,
# the clock tree and hold fixing add later would be pushed out of the macro
# column. Without the guides they settle beside their loads.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
source $::env(ACQ_FLOW_DIR)/place_gates.tcl
