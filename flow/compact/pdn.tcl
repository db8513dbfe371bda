# Power grid of the compact derivative: M1/M2 rails, M5 over cells and macros,
# M6 across from the edges, M7 ties, with the strap sizes and pitches from
# flow/compact/settings.tcl (COMPACT_SETTINGS)

source $::env(COMPACT_SETTINGS)
proc compact_stripes {layer setting} {
  lassign $setting width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_core_ring -snap_to_grid
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE

# Edge straps
# The ring's M7 sides on the east and west edges are where the supply enters.
# Its M6 sides along the north and south edges carry no current of note.
add_pdn_ring -grid core -layers {M6 M7} -widths 0.544 -spacings 0.096 -core_offsets 0.3

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every 2.7 um, three or more across every macro's M4 supply pins
compact_stripes M5 $compact::m5

# M6 at 0.544 um every 2.176 um takes a quarter of the layer for each net
compact_stripes M6 $compact::m6

# M7 ties
# Ties every 5.44 um spread the load of the buffer macros and the fetch logic
# along the north edge over the M6 straps further south. M7 has room for
# them, while M6 is the tightest routing layer.
compact_stripes M7 $compact::m7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, and the rule asks for 45 nm. This pitch
# has passed the deck on ASAP7 grids before.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macros
# The core grid's M5 straps cross every macro and drop onto its M4 pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
