# Repair after the top's detailed placement

source $::env(PROJECT_DIR)/flow/place.tcl

# Drop the placement regions
# They hold the far result stages for the global placement only. The sign-off tool's placement
# check stops on a layout that still holds them, with no verdict.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Dropped the placement regions"
