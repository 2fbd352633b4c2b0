# Floorplan and scan targets of the terabit grade, from the specification: A0's slot

set target_utilization 0.48
set target_die_slot {181.116 139.320}
set target_die_area_min 25100.0
set utilization_tolerance 0.01
set target_aspect_ratio 1.3
set aspect_tolerance 0.01
set target_keep_out_size 24.0
set target_keep_out_centre {0.3333333 0.3333333}
set keep_out_position_tolerance 0.5
set target_keep_out_layers {M1 M2 M3 M4}
set target_clearance 2.0
set target_channel_min 2.0
set target_macro_count 24
set target_spare_share 0.015
set target_spare_reach 25.0
set target_signal_layers M2-M7
set target_chains {clk 8 ring_clk 1}
set target_pin_edges {
  upd_*        west  M4
  cell_*       east  M4
  ring_*       north M5
  epoch_tick   north M5
  clk          south M5
  rst_n        south M5
  scan_*       south M5
}

