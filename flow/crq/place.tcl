# CRQ placement

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
foreach library [lsort [glob $script_dir/../lib/*.tcl]] {
  source $library
}
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)

read_libraries
read_db $pnr_dir/1_floorplan.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
foreach {layer resistance} $grid_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_width [expr {[micron [$core xMax]] - $core_x0}]
set core_height [expr {[micron [$core yMax]] - $core_y0}]

# spare modules
set modules [dict create]
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [plain_name [$inst getName]] -> index]} {
    dict lappend modules $index $inst
  }
}
set module_count [dict size $modules]
if {$module_count == 0} {
  fail_stage "spares: no module matches $spare_pattern"
}

# Areas that take no module: macros with their halo, and the keep-out
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
      [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

proc blocker_at {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# A grid point on a macro moves sideways to the nearest free column, a pin
# channel wider than its halos, when one lies within reach.
proc usable_point {x y reach} {
  for {set shift 0.0} {$shift <= $reach} {set shift [expr {$shift + 0.25}]} {
    foreach candidate [list [expr {$x - $shift}] [expr {$x + $shift}]] {
      if {$candidate > $::core_x0 + 1.0 && $candidate < $::core_x0 + $::core_width - 1.0
          && [blocker_at $candidate $y] eq ""} {
        return [list $candidate $y]
      }
    }
  }
  return ""
}

proc grid_points {columns rows} {
  set points {}
  set pitch_x [expr {$::core_width / $columns}]
  set pitch_y [expr {$::core_height / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$::core_x0 + ($column + 0.5) * $pitch_x}]
      set y [expr {$::core_y0 + ($row + 0.5) * $pitch_y}]
      set point [usable_point $x $y [expr {$pitch_x / 2.0}]]
      if {$point ne ""} {
        lappend points $point
      }
    }
  }
  return $points
}

# Regular grid first, as fine as leaves the hot spots their share
set hot_share 0.0
foreach {fx fy share} $spare_hot_spots {
  set hot_share [expr {$hot_share + $share}]
}
set base_budget [expr {int(round($module_count * (1.0 - $hot_share)))}]
set base_points {}
for {set rows 2} {$rows < 40} {incr rows} {
  set columns [expr {max(2, int(round($rows * $core_width / $core_height)))}]
  set points [grid_points $columns $rows]
  if {[llength $points] > $base_budget} {
    break
  }
  set base_points $points
  set grid_size "$columns x $rows"
}
set points $base_points
set hot_total [expr {$module_count - [llength $points]}]
puts "Spares: $module_count modules, [llength $points] on a $grid_size grid, $hot_total around the hot spots"

# Hot spots take the rest on a 6 um lattice, nearest their centre first and
# at least 4 um from any other module
set remaining $hot_total
set spot_count [expr {[llength $spare_hot_spots] / 3}]
set spot_index 0
foreach {fx fy share} $spare_hot_spots {
  incr spot_index
  if {$spot_index == $spot_count} {
    set wanted $remaining
  } else {
    set wanted [expr {int(round($hot_total * $share / $hot_share))}]
  }
  set centre_x [expr {$core_x0 + $fx * $core_width}]
  set centre_y [expr {$core_y0 + $fy * $core_height}]
  set lattice {}
  for {set i -6} {$i <= 6} {incr i} {
    for {set j -6} {$j <= 6} {incr j} {
      set x [expr {$centre_x + 6.0 * $i}]
      set y [expr {$centre_y + 6.0 * $j}]
      lappend lattice [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $y]
    }
  }
  set added 0
  foreach candidate [lsort -real -index 0 $lattice] {
    if {$added == $wanted} {
      break
    }
    lassign $candidate distance x y
    if {[blocker_at $x $y] ne ""} {
      continue
    }
    set crowded 0
    foreach point $points {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < 4.0} {
        set crowded 1
        break
      }
    }
    if {!$crowded} {
      lappend points [list $x $y]
      incr added
    }
  }
  set remaining [expr {$remaining - $added}]
}
if {[llength $points] != $module_count} {
  fail_stage "spares: [llength $points] places for $module_count modules"
}

load_row_space
set points [lsort -real -index 0 [lsort -real -index 1 $points]]
set index 0
foreach module [dict keys $modules] {
  lassign [lindex $points $index] x y
  if {![place_cluster [dict get $modules $module] $x $y 8.0] &&
      ![place_cluster [dict get $modules $module] $x $y 16.0]} {
    fail_stage [format "spares: no room for module %s near %.1f %.1f" $module $x $y]
  }
  incr index
}
puts "Spares: $module_count modules placed and fixed"

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan chains
# Chains are stitched by location: flops of each clock are cut into strips
# from west to east, and each chain runs up one half of its strip and down
# the other, so it starts and ends near the south edge.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set first_stages [sync_first_stages]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set port [source_port_of [$inst findITerm CLK]]
  if {![dict exists $scan_chains $port]} {
    fail_stage "scan: flop [plain_name [$inst getName]] is clocked from '$port', which takes no chain"
  }
  lassign [inst_box $inst] x0 y0 x1 y1
  dict lappend domains $port [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $inst]
}

set chain_index 0
set chain_report {}
foreach {port chain_count} $scan_chains {
  if {![dict exists $domains $port]} {
    fail_stage "scan: no flop on $port"
  }
  set flops [lsort -real -index 0 [dict get $domains $port]]
  set total [llength $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 1 [lrange $strip $half end]]]
    set members {}
    foreach entry $order {
      lappend members [lindex $entry 2]
    }

    # No chain may end on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [lsearch -exact $first_stages [lindex $members $last]] >= 0} {
      incr last -1
    }
    set members [concat [lrange $members 0 [expr {$last - 1}]] [lrange $members [expr {$last + 1}] end] \
      [list [lindex $members $last]]]

    set scan_in_net [[$block findBTerm "$scan_in_port\[$chain_index\]"] getNet]
    set previous_net $scan_in_net
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $scan_enable_net
      set output [flop_output $inst]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain_index}_[$inst getId]"]
        $output connect $net
      }
      set previous_net [$output getNet]
    }

    # The RTL ties the scan output low: that driver goes, and a buffer
    # takes the port from the chain's last flop.
    set scan_out_net [[$block findBTerm "$scan_out_port\[$chain_index\]"] getNet]
    foreach iterm [$scan_out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old_driver [$iterm getInst]
        $iterm disconnect
        remove_if_unloaded $old_driver
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer_master] "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $scan_out_net
    set last_box [[lindex $members end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED

    lappend chain_report [list $chain_index $port [llength $members]]
    incr chain_index
  }
}
foreach entry $chain_report {
  puts [format "Scan: chain %d on %s, %d flops" {*}$entry]
}
write_db $pnr_dir/2_global_place.odb

# clock gates behind the input ports
# A layout may give the clock gates that an input port enables within the cycle a faster flavour of their
# size. Their enable is checked a tree level before the registers' clock, and the port budget is fixed.
if {[info exists port_clock_gate_ports]} {
  set port_gates 0
  foreach pin [get_fanout -from [get_ports $port_clock_gate_ports] -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![is_clock_gate $inst] || [get_property $pin lib_pin_name] ne "ENA"} {
      continue
    }
    set master [regsub {_75t_[A-Z]+$} [[$inst getMaster] getName] "_75t_$port_clock_gate_flavour"]
    if {[$db findMaster $master] eq "NULL"} {
      fail_stage "no clock gate master $master"
    }
    $inst swapMaster [$db findMaster $master]
    incr port_gates
  }
  puts "Port clock gates: $port_gates now of flavour $port_clock_gate_flavour"
}

# repair and detailed placement
# A layout may bound every net's fanout, which repair then keeps to
if {[info exists repair_max_fanout]} {
  set_max_fanout $repair_max_fanout [current_design]
}
estimate_parasitics -placement
repair_design

# Logic and pin order stay as synthesized, which keeps the equivalence proof
# of the placed netlist short.
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# checks
global_connect
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  fail_stage "[llength $missing] supply pins left open, such as [lrange $missing 0 4]"
}
set faults [macro_placement_faults $macro_masters]
if {[llength $faults] > 0} {
  fail_stage "illegal macro placement: [join $faults {; }]"
}

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts $setup_report
if {[string trim $setup_report] ne ""} {
  fail_stage "timing setup check reports unconstrained or unclocked pins"
}

write_db $pnr_dir/3_place.odb
write_def $pnr_dir/placed.def
write_verilog $pnr_dir/placed.v
