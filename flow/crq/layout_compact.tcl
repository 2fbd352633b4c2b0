# Compact derivative: A0's design in the next chip's slot

# outline
# The die fills the slot at 1.3 to 1, on whole rows and sites
set die_slot {162.5 125.0}
set die_aspect_ratio 1.3

# macro rows
# Fourteen macros span the north row, so the ring pins cross it on M5. The
# south row keeps one pair west of the keep-out and four east of it. Pairs
# stand one site apart back to back, which widens each channel by 0.4 um. With
# no site between them, their obstructions stood 0.01 um apart, under the
# spacing of M1 to M3. No channel may fall below the 5.3 um that the buffers
# in front of the inputs need.
set macro_back_gap 0.054
set macro_channel_min 5.3
set macro_rows {
  north core     core     west {bank 0 9 bitmap 0 3}   -1 0
  south core     keep-out west {bank 10 11}            -1 0
  south keep-out core     east {bank 12 15 bitmap 4 7} -1 0
}

# pin stretches
# The north pins stand over the macro row, centred at a fraction of the core
# width, within the given span in um. The centre is the back-to-back joint of
# bank 9 and bitmap 0, so no pin drops into a pin channel.
set pin_stretches {
  west  band
  east  band
  north {over 0.7133 16.0}
  south free
}

# spare hot spots
# extra density around the scanner's level select and the sweep and status
# registers, as core fractions: x, y, share of the modules
set spare_hot_spots {
  0.50 0.50 0.12
  0.62 0.72 0.10
}

# placement repair
# The denser core gave a scan enable buffer 66 loads, above the tree's limit
# of 64, so repair bounds every net's fanout here
set repair_max_fanout 64

# keep-out ring
# Global route overflowed one M2 gcell edge at the keep-out's north-east
# corner, where the placer had packed cells against it
set keep_out_soft_ring 1.08

# placement density
# The band starts about half full. At A0's target of 0.62 global route left
# one M4 gcell edge over capacity in the band, at 0.55 one M6 edge, and at
# 0.50 none, with 17 ps of setup slack left after routing
set place_density 0.50
