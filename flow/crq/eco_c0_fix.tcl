# CRQ C0: hold and setup repair on the routed counters, with every B1 cell held, then fill and the final views

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
foreach library [lsort [glob $script_dir/../lib/*.tcl]] {
  source $library
}
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)

read_corner_libraries
read_db $pnr_dir/6_4_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_stage_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# B1's cells keep their place and size: repairs may only add buffers, on any net, and size the counters' cells.
# The fill goes, so that the repair's buffers find free sites.
set added [dict create]
set names [open $pnr_dir/c0_cells.txt]
while {[gets $names name] >= 0} {
  dict set added $name 1
}
close $names
set held 0
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    odb::dbInst_destroy $inst
    incr removed_fill
  } elseif {![dict exists $added [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "ECO repair: $held B1 cells held, [dict size $added] added cells free, $removed_fill fill cells removed"

# A hold round: B1's endpoints to the flow's margin, then the counters' endpoints to a wider one. This session
# reads one set of extracted wires at both corners, and sign-off's fast corner, with its own minimum RC, read
# 43 ps less hold on a counter's scan input than this session did (run so-c0-p1), so the second pass holds
# B1's other nets and repairs only nets that a new cell drives or that end on a new flop's D or SI pin.
set c0_hold_margin 30
proc c0_hold_round {label drc_report} {
  global block added eco_hold_margin c0_hold_margin macro_masters macro_pin_cover_depth signal_layers
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -hold -skip_pin_swap -skip_size_down -hold_margin $eco_hold_margin
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} {
      continue
    }
    set reaches 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      set new [expr {![dict exists $masters $name] || [dict exists $added $name]}]
      if {$new && ([$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {D SI})} {
        set reaches 1
        break
      }
    }
    if {!$reaches && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_timing -hold -skip_pin_swap -skip_size_down -hold_margin $c0_hold_margin
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  global_route -end_incremental
  set covers [add_macro_pin_covers $macro_masters $macro_pin_cover_depth]
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set drc_count [drt::detailed_route_num_drvs]
  remove_macro_pin_covers $covers
  puts "Routing: $drc_count violations after the $label round"
  if {$drc_count != 0} {
    fail_stage "$drc_count routing violations after the $label round"
  }
  global_connect
}

# Mission mode
read_corner_spef $pnr_dir/6_4_eco.spef
set timing [report_corner_timing routed_c0]
set setup_slack [lindex [dict get $timing slow] 0]
if {$setup_slack < 0} {
  fail_stage [format "setup WNS %.1f ps after the ECO, which this stage does not repair" $setup_slack]
}
c0_hold_round func $pnr_dir/6_5_func_drc.rpt
extract_for_corners $pnr_dir/6_5_func.spef
report_corner_timing repaired_c0
source $script_dir/../../scripts/clock_report.tcl

# Shift
set_mode shift
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
read_corner_spef $pnr_dir/6_5_func.spef
report_corner_timing routed_c0_shift
c0_hold_round shift $pnr_dir/6_5_shift_drc.rpt

# Fill, and the router mends what the decaps' M1 touches
filler_placement $filler_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  fail_stage "[llength $missing] supply pins left open, such as [lrange $missing 0 4]"
}
set pin_covers [add_macro_pin_covers $macro_masters $macro_pin_cover_depth]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $pnr_dir/6_final_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set drc_count [drt::detailed_route_num_drvs]
remove_macro_pin_covers $pin_covers
puts "Routing: $drc_count violations with fill"
if {$drc_count != 0} {
  fail_stage "$drc_count routing violations with fill"
}
set layer_faults [routing_layer_faults $top_layer $keep_out_layers]
foreach fault $layer_faults {
  puts "FAIL routing: $fault"
}
if {[llength $layer_faults] > 0} {
  fail_stage "routing breaks the layer plan"
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

write_db $pnr_dir/6_final_filled.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells $filler_masters $pnr_dir/final.v
extract_for_corners $pnr_dir/final.spef
report_corner_timing final_shift
file rename -force $pnr_dir/6_final_filled.odb $pnr_dir/6_final.odb
file copy -force $pnr_dir/6_final.odb $pnr_dir/final.odb
