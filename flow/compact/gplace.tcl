# After global placement: scan chains by location, then the band limits off

source flow/scripts/scan_stitch.tcl

# The partial blockages only steer the global placer. Detailed placement
# refuses the tap and end cells that stand under them, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
