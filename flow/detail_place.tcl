source flow/common.tcl
load_stage 6_repair

# The read side's density cap guides global placement only. The legalizer
# cannot honour a partial blockage and stops, so it goes first.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# legal rows
# The west end, where the samples enter, and the table port's corner are the
# densest parts of the band; some of their cells find a free site only beyond
# the default reach of 27 um, such as the slots between the macros,
# which end at the band 40 um below the macro row top.
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
finish_stage 7_detail_place
