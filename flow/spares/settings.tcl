# Spare fabric of release 1.3: sizes and places for flow/spares/insert_spares.tcl

# Reach, in routing distance (um). Spares go in at global placement, and
# legalization and the clock tree moved some registers 2 um further from
# them by the final layout, so the fill works to 13 um for the 15 um class.
set spare_reach 13.0
set spare_class_gates 20
set spare_class_flops 2
set spare_pitch 13.0
set spare_fill_limit 100

# Cluster contents: kind, master stem, count
set spare_kinds {
  {inv   INVx1   2}
  {buf   BUFx2   1}
  {nand2 NAND2x1 2}
  {nor2  NOR2x1  2}
  {aoi21 AOI21x1 1}
  {oai21 OAI21x1 1}
  {xor2  XOR2x1  1}
}
set spare_flops 1

# The clusters at the ring station, the commit logic, the ungated trunk and
# the ring clock hold two flops on their own branch
set spare_branch_flops 2

# Loop and flush compare clusters, in SLVT with one flop each
# Each channel cluster holds the whole class, because the channel walls
# leave no other cluster in reach of the registers at the far end
set spare_channel_kinds {
  {inv   INVx1   4}
  {buf   BUFx2   2}
  {nand2 NAND2x1 4}
  {nor2  NOR2x1  4}
  {aoi21 AOI21x1 2}
  {oai21 OAI21x1 2}
  {xor2  XOR2x1  2}
}
set spare_channel_flops 2

set spare_former_clusters 4
set spare_former_kinds {
  {inv   INVx1   3}
  {buf   BUFx2   1}
  {nand2 NAND2x1 3}
  {nor2  NOR2x1  2}
  {aoi21 AOI21x1 1}
  {oai21 OAI21x1 1}
  {xor2  XOR2x1  1}
}

# Gcells where release 1.0.1's global route overflowed (centres, um), from a
# global route of its routed database, and the mouth of the second buffer
# pair's channel, where this build's first trials overflowed with a fill
# cluster there. Grid clusters keep 3 um clear of them, and fill clusters
# do wherever the reach allows.
set spare_keep_clear 3.0
set spare_overflow_gcells {
  {49.3 88.1} {49.3 93.2} {49.3 94.9} {59.0 15.7} {61.8 21.4} {63.6 37.9}
  {63.6 46.5} {63.6 58.4} {64.1 33.9} {64.1 36.8} {64.1 37.9} {64.1 39.0}
  {64.1 42.5} {64.1 46.5} {64.1 51.0} {64.1 56.7} {64.1 58.4} {64.7 18.0}
  {72.7 15.1} {72.7 20.8} {72.7 26.5} {75.0 15.1} {75.5 10.0} {75.5 15.1}
  {80.7 14.0} {80.7 14.5} {80.7 15.1} {80.7 16.8} {80.7 5.4} {83.5 16.2}
  {124.5 96.6} {132.5 16.2}
  {51.0 80.1} {51.0 81.8} {51.0 83.5} {53.9 80.1}
}
