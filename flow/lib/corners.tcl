# Procs of the stages that time both corners

# Reads the kit with the slow and the fast Liberty. The corners must be named
# before the first Liberty file is read.
proc read_corner_libraries {} {
  define_corners {*}$::corners
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach corner $::corners libs [list $::slow_libs $::fast_libs] {
    foreach lib [concat $libs $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire values for the estimates of the stages after placement
proc set_stage_wire_rc {} {
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::grid_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $::clock_wire_layer
  set_wire_rc -signal -layer $::signal_wire_layer
}

# Worst setup and hold slack and setup TNS at each corner, printed as one
# line a corner so that the make rule and the run notes can pick them up.
proc report_corner_timing {label} {
  set summary {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    puts [format "Timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
      $label $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    dict set summary $corner [list [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  }
  return $summary
}

# Cell count and area of the standard cells, without fill
proc report_cell_use {label} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr count
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  puts [format "Cells %s: %d standard cells, %.1f um2" $label $count $area]
}

# Extracts the routed design and hands the same parasitics to each corner,
# one read_spef a corner, since one read serves only the first corner fully
proc extract_for_corners {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_corner_spef $spef
}

proc read_corner_spef {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
