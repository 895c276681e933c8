# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_2_repair

# Legal rows for every cell
detailed_placement
optimize_mirroring

# Drop the capture regions once their cells are legal
# check_placement indexes rows by height and overruns its row table on regions when whole
# rows are cut under the template macros (vector::_M_range_check).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
check_placement -verbose

# Supplies of the new cells
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build/3_3_place.odb

# Timing, congestion, pictures and the floorplan facts
estimate_parasitics -placement
report_stage 3_3_place
export_floorplan 3_3_place
save_picture 3_3_place
report_congestion 3_3_place
save_picture 3_3_place
