# CRQ timing ECO on the routed database

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
foreach library [lsort [glob $script_dir/../lib/*.tcl]] {
  source $library
}
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)

read_corner_libraries
read_db $pnr_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_stage_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# A setup miss or a hold slack under the ECO's margin on the extracted
# wires starts a round. Its margins are smaller than the tree stage's, since
# every net that it touches is routed again.
set rounds 0

# mission mode
extract_for_corners $pnr_dir/5_1_eco_func.spef
set timing [report_corner_timing routed]
set setup_slack [lindex [dict get $timing slow] 0]
set hold_slack [tcl::mathfunc::min [lindex [dict get $timing slow] 2] [lindex [dict get $timing fast] 2]]
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin} {
  puts [format "ECO: mission mode setup WNS %.1f ps, hold WNS %.1f ps, repairing" $setup_slack $hold_slack]
  repair_routed func [expr {$setup_slack < 0 ? $eco_setup_margin : ""}] $eco_hold_margin \
    $pnr_dir/5_1_eco_func_drc.rpt
  incr rounds
}

# shift mode
# The session drops the mission constraints here; the final stage reads
# them afresh and reports both modes.
set_mode shift
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
extract_for_corners $pnr_dir/5_1_eco_shift.spef
set timing [report_corner_timing routed_shift]
set hold_slack [tcl::mathfunc::min [lindex [dict get $timing slow] 2] [lindex [dict get $timing fast] 2]]
if {$hold_slack < $eco_hold_margin} {
  puts [format "ECO: shift mode hold WNS %.1f ps, repairing" $hold_slack]
  repair_routed shift "" $eco_hold_margin $pnr_dir/5_1_eco_shift_drc.rpt
  incr rounds
}

# The database goes out before extraction, which drops the router's patches
if {$rounds == 0} {
  puts "ECO: nothing to repair"
  file copy -force $pnr_dir/5_route.odb $pnr_dir/5_1_eco.odb
  file mtime $pnr_dir/5_1_eco.odb [clock seconds]
} else {
  write_db $pnr_dir/5_1_eco_routed.odb
  extract_for_corners $pnr_dir/5_1_eco_after.spef
  report_corner_timing eco_shift
  report_cell_use eco
  file rename -force $pnr_dir/5_1_eco_routed.odb $pnr_dir/5_1_eco.odb
}
