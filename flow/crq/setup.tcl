# CRQ layout settings

# design and kit
set design_name crq
set platform_dir $::env(PLATFORM_DIR)
set site_name asap7sc7p5t
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# register files; a layout may name more than one size
set macro_masters {fakeregfile_128x64}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set clock_gate_masters ICG*
set tap_master TAPCELL_ASAP7_75t_R

# Repair keeps to LVT and RVT, because SLVT is capped at a quarter of the cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# floorplan
set core_margin 2.16
set keep_out_size 24.0
set keep_out_centre {0.3333333 0.3333333}
set keep_out_layers {M1 M2 M3 M4}
set keep_out_clearance 2.0

# macro rows
# We size a pin channel for two macros' 146 inputs with up to five hold
# buffers each (about 130 um2, 6.5 um wide at 60% density along 33.6 um),
# plus tracks for the pair's 420 nets. Pairs stand nearly back to back,
# since nothing connects on that side.
set macro_channel_width 10.8
set macro_channel_min 2.0
set macro_back_gap 0.54
set macro_halo 1.08
set state_bank_pattern {^u_state_pipe\.g_bank\[([0-9]+)\]\.}
set bitmap_pattern {^u_scanner\.g_bitmap\[([0-9]+)\]\.}

# pins, by edge and port group
set pin_groups {
  west  M4 {upd_valid upd_queue[*] upd_depth[*] upd_ready}
  east  M4 {cell_ready cell_valid cell_last cell_data[*]}
  north M5 {epoch_tick ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
  south M5 {clk rst_n scan_en scan_mode scan_in[*] scan_out[*]}
}
set pin_pitch_max 0.384
set pin_length 0.192

# taps
set tap_distance 25

# power grid straps: layer, width, pitch, offset and spacing between the two nets in um ("-": half the pitch)
# Each M7 pair lies under an M9 pair of the same nets, so the feed reaches M7 through one stacked crossing.
set grid_rail_width 0.018
set grid_straps {
  M5 0.120 5.40  0.300 -
  M6 0.288 5.40  0.513 -
  M7 0.544 10.80 1.500 2.156
  M8 1.600 5.40  1.500 -
  M9 1.600 5.40  1.500 -
}
set grid_macro_strap {M5 0.120 2.16 0.540}
set grid_cut_pitch {M6 0.078 M8 0.114}
set grid_cut_array {M8 {4 4}}
set grid_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# spare modules
set spare_pattern {(?:^|\.)g_spare\[([0-9]+)\]\.u_spare\.}
set spare_reach 25.0
set spare_share_min 0.015

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62

# scan
set scan_chains {clk 8 ring_clk 1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer_master BUFx2_ASAP7_75t_R
set sync_pattern {(^|\.)u_[^.]*sync[^.]*\.}
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}

# corners
# The register file has one typical view, which serves both corners
set corners {slow fast}
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set rcx_rules $platform_dir/rcx_patterns.rules

# clock trees, times in ps
set clock_wire_layer M5
set signal_wire_layer M3
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew_limit 60
set clock_slew_limit 60
set macro_clock_gate_master ICGx4_ASAP7_75t_L
set scan_enable_max_fanout 64
set port_buffer_master BUFx2_ASAP7_75t_R

# repair after the tree, in ps
set setup_margin 10
set hold_margin 8

# ECO on extracted parasitics, in ps
set eco_setup_margin 5
set eco_hold_margin 5

# routing
# M4 and M6 carry the central band's east-west buses between the state pipeline, the scanner and the
# packer. At about a quarter of their tracks in use the detailed router needs little reserve there, and
# a larger one left single gcell edges over capacity in the band.
set route_layer_adjustments {M2 0.35 M3 0.25 M4 0.15 M5 0.2 M6 0.1 M7 0.2}
set macro_pin_cover_depth 0.1

# finish
# Each Vt has its own fill, since a gap takes the implant of its neighbours
set filler_masters {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavour
  }
}

# outline, macro rows, pin stretches and spare hot spots of the layout
# LAYOUT names the layout, a0 (the released block) or compact (the derivative)
set layout_name a0
if {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne ""} {
  set layout_name $::env(LAYOUT)
}
source [file join [file dirname [file normalize [info script]]] layout_$layout_name.tcl]

set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
