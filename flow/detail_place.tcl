source flow/common.tcl
load_stage 6_repair

# The read side's density cap guides global placement only. The legalizer
# cannot honour a partial blockage and stops, so it goes first.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
finish_stage 7_detail_place
