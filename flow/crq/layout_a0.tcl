# A0 layout: outline from utilization, two macro rows split under the keep-out

# outline
set core_utilization 0.48
set die_aspect_ratio 1.3

# macro rows
# Each row: edge, west and east ends (core edge or keep-out side), the end it
# aligns to, its macros as state banks and bitmaps, and the pair after which a
# pin gap of at least the given width opens (-1 for none).
set macro_rows {
  north core     core     west {bank 0 7 bitmap 0 3}  3 10.8
  south core     keep-out west {bank 8 11}            -1 0
  south keep-out core     east {bank 12 15 bitmap 4 7} -1 0
}

# pin stretches
# west and east ports sit in the band between the rows; north and south ports
# in the widest stretch that their edge's macro row leaves free
set pin_stretches {
  west  band
  east  band
  north free
  south free
}

# spare hot spots
# extra density around the scanner's level select and the sweep and status
# registers, as core fractions: x, y, share of the modules
set spare_hot_spots {
  0.50 0.50 0.12
  0.62 0.72 0.10
}
