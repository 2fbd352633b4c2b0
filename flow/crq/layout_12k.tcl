# 12K derivative: B1's function for 12,288 queues, with its own outline

# register files
# Half 1 of each level's bitmap holds 64 words in the smaller macro
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

# outline
set core_utilization 0.48
set die_aspect_ratio 1.3

# macro rows
# Each row: edge, west and east ends (core edge or keep-out side), the end it
# aligns to, its macros as state banks and bitmaps, and the pair after which a
# pin gap of at least the given width opens (-1 for none). No channel may
# fall below the 5.3 um that the compact derivative holds. The north row keeps
# A0's order, and the south row loses banks 12 to 15, so that only the pair of
# banks 8 and 9 stands west of the keep-out.
set macro_channel_min 5.3
set macro_rows {
  north core     core     west {bank 0 7 bitmap 0 3}  3 10.8
  south core     keep-out west {bank 8 9}             -1 0
  south keep-out core     east {bank 10 11 bitmap 4 7} -1 0
}

# pin stretches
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
