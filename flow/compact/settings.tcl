# Settings of the compact derivative's floorplan, pins and power grid, read by
# flow/compact/floorplan.tcl, pins.tcl and pdn.tcl (all lengths in um). The
# outline itself is DIE_AREA and CORE_AREA in flow/compact/config.mk.

namespace eval compact {
  # Macro groups
  # Each mirrored pair faces its pins across one channel. Pairs side by side
  # stand a strip apart that is narrower than two halos, so it holds no rows.
  variable pin_channel 10.08
  variable pair_gap 2.16
  variable halo 2.0
  # Rows between the west buffer group and the microcode row, where the
  # bottom of the buffer's pin channels and the top of the store's drain
  variable microcode_gap 10.0
  # Least height of rows left under the microcode row, after its halo
  variable rows_under_microcode 16.0
  # Routing strip between the completion table and the south edge
  variable edge_strip 4.0
  # Highest cell density in percent in the rows under the microcode row and
  # between it and the west buffer group (0 leaves them to the placer)
  variable band_density 45
  variable gap_density 50

  # Pins
  # Clearance of each pin span from the corners and from the macro groups
  # that bound it
  variable corner_clearance 2.0
  variable macro_clearance 2.0
  # Ends of the rename span, as shares of the microcode row's width and of
  # the completion table's (an end of 0 stops short of the table)
  variable rename_start 0.5
  variable rename_end 0.5
  # Fetch pins of each buffer pair over its pin channel, this far beyond its
  # edges (below 0, spread over the whole north edge instead)
  variable fetch_margin 1.0

  # Power grid: M5 pairs over cells and macros, M6 straps across from the
  # edges, M7 ties (width, spacing, pitch, offset)
  variable m5 {0.12 0.072 2.7 0.5}
  variable m6 {0.544 0.544 2.176 0.5}
  variable m7 {0.544 2.176 5.44 2.72}
}
