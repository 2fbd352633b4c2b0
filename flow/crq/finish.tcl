# CRQ fill, final database and timing on extracted parasitics

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
foreach library [lsort [glob $script_dir/../lib/*.tcl]] {
  source $library
}
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)

read_corner_libraries
read_db $pnr_dir/5_1_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_stage_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  fail_stage "[llength $missing] supply pins left open, such as [lrange $missing 0 4]"
}

# Every row must be full: the cells standing in a row cover its length
set spans [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_faults 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $spans [$box yMin]]} {
    foreach span [dict get $spans [$box yMin]] {
      lassign $span x0 x1
      set x0 [expr {max($x0, [$box xMin])}]
      set x1 [expr {min($x1, [$box xMax])}]
      if {$x1 > $x0} {
        incr covered [expr {$x1 - $x0}]
      }
    }
  }
  if {$covered != [$box xMax] - [$box xMin]} {
    incr row_faults
  }
}
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    incr fill_count
  }
}
puts "Fill: $fill_count filler and decap cells, [llength [$block getRows]] rows, $row_faults rows with gaps"
if {$row_faults > 0} {
  fail_stage "$row_faults rows with gaps after fill"
}

# The router checks the filled design and mends what the decaps' M1 touches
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
puts "Routing: no signal or clock shape above $top_layer or on $keep_out_layers in the keep-out"

# Database, DEF and netlist go out before extraction, which drops the
# router's patches
write_db $pnr_dir/6_final_filled.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells $filler_masters $pnr_dir/final.v

# timing on extracted parasitics
extract_for_corners $pnr_dir/final.spef
report_corner_timing final
report_cell_use final
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $pnr_dir/final_timing.rpt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $pnr_dir/final_timing.rpt
}
source $script_dir/../../scripts/clock_report.tcl

# shift mode
set_mode shift
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
read_corner_spef $pnr_dir/final.spef
report_corner_timing final_shift
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $pnr_dir/final_timing.rpt
}

file rename -force $pnr_dir/6_final_filled.odb $pnr_dir/6_final.odb
file copy -force $pnr_dir/6_final.odb $pnr_dir/final.odb
