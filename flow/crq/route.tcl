# CRQ global and detailed routing

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
foreach library [lsort [glob $script_dir/../lib/*.tcl]] {
  source $library
}
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)

read_corner_libraries
read_db $pnr_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_stage_wire_rc
set_dont_use $dont_use_cells

set keep_out_layers_left [keep_out_obstructions]
if {$keep_out_layers_left ne [lsort $keep_out_layers]} {
  fail_stage "keep-out obstructions left on '$keep_out_layers_left', not on '$keep_out_layers'"
}
puts "Keep-out: obstructions on $keep_out_layers_left"

# global route
set pin_covers [add_macro_pin_covers $macro_masters $macro_pin_cover_depth]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_output [list global_route -congestion_report_file $pnr_dir/5_route_congestion.rpt -verbose]
set overflow [route_overflow $route_output]
puts "Routing: global route overflow $overflow"
if {$overflow > 0} {
  fail_stage "global routing left an overflow of $overflow"
}
write_db $pnr_dir/5_route_global.odb

estimate_parasitics -global_routing
set groute_timing [report_corner_timing groute]

# Repair only where the global routes lost what the tree stage had
set setup_slack [lindex [dict get $groute_timing slow] 0]
set hold_slack [tcl::mathfunc::min [lindex [dict get $groute_timing slow] 2] [lindex [dict get $groute_timing fast] 2]]
if {$setup_slack < 0 || $hold_slack < 0} {
  repair_design
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  tee -variable route_output [list global_route -congestion_report_file $pnr_dir/5_route_congestion_repair.rpt -verbose]
  set overflow [route_overflow $route_output]
  puts "Routing: global route overflow $overflow after repair"
  if {$overflow > 0} {
    fail_stage "global routing after repair left an overflow of $overflow"
  }
  estimate_parasitics -global_routing
  report_corner_timing grepair
}

# antennas
# The ASAP7 technology LEF has no antenna rules, so both calls find nothing
repair_antennas
set antenna_violations [check_antennas -report_file $pnr_dir/5_route_antennas_global.rpt]
puts "Antennas: $antenna_violations nets over the rules after global routing"

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $pnr_dir/5_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set drc_count [drt::detailed_route_num_drvs]
remove_macro_pin_covers $pin_covers
puts "Routing: $drc_count violations after detailed routing"

set antenna_violations [check_antennas -report_file $pnr_dir/5_route_antennas.rpt]
puts "Antennas: $antenna_violations nets over the rules after detailed routing"

# checks
set layer_faults [routing_layer_faults $top_layer $keep_out_layers]
foreach fault $layer_faults {
  puts "FAIL routing: $fault"
}
if {[llength $layer_faults] == 0} {
  puts "Routing: no signal or clock shape above $top_layer or on $keep_out_layers in the keep-out"
}
set keep_out_layers_left [keep_out_obstructions]
puts "Keep-out: obstructions on $keep_out_layers_left after routing"
global_connect
set missing [unconnected_supply_pins]

write_db $pnr_dir/5_route_detail.odb
if {$drc_count != 0} {
  fail_stage "$drc_count routing violations"
}
if {$antenna_violations != 0} {
  fail_stage "$antenna_violations antenna violations"
}
if {[llength $layer_faults] > 0} {
  fail_stage "routing breaks the layer plan"
}
if {$keep_out_layers_left ne [lsort $keep_out_layers]} {
  fail_stage "keep-out obstructions lost in routing"
}
if {[llength $missing] > 0} {
  fail_stage "[llength $missing] supply pins left open, such as [lrange $missing 0 4]"
}

# Timing on the routes' estimate; extraction comes with the later stages
estimate_parasitics -global_routing
report_corner_timing route
report_cell_use route

write_db $pnr_dir/5_route.odb
