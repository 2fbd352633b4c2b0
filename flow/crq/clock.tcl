# CRQ clock trees and repair at both corners

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
foreach library [lsort [glob $script_dir/../lib/*.tcl]] {
  source $library
}
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)

read_corner_libraries
read_db $pnr_dir/3_place.odb
read_constraints $::env(SDC)
set_stage_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

# port buffers
# Every input port that reaches logic gets a buffer of its own, scan and
# reset ports too. Placement repair left these out, and the clock ports get
# the root buffers of their trees.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_name [get_property $clock sources]]
}
# A port whose loads are all buffers keeps them. Setup repair may later remove
# such a buffer, so the ports are taken again after it.
proc buffer_input_ports {clock_ports} {
  global block db port_buffer_master
  set core [$block getCoreArea]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    set unbuffered 0
    foreach iterm $loads {
      if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        incr unbuffered
      }
    }
    if {$unbuffered == 0} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] input_buffer_$name]
    set buffered_net [odb::dbNet_create $block input_buffer_net_$name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
  return $port_buffers
}

puts "Port buffers: [buffer_input_ports $clock_ports] inputs buffered"
detailed_placement

# scan enable tree
# Placement repair buffered scan_en; we only check that no net of its tree
# drives more pins than the limit.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set nets [list $scan_enable_net]
set tree_buffers 0
set enable_pins 0
set widest 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        incr tree_buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr enable_pins
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
}
puts "Scan enable: $enable_pins pins behind $tree_buffers buffers, at most $widest loads a net"
if {$widest > $scan_enable_max_fanout} {
  fail_stage "scan enable: a net of its tree drives $widest pins"
}

# macro clock gates
# An ICGx1 takes about 175 ps at SS to drive the 25 fF of a macro clock pin,
# so the register files' gates get a stronger cell. They stay on the clock
# net, and the tree builder balances the macro pins behind them with the
# registers, which hanging them on the finished tree did not.
set macro_gates 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set loads [[[$inst findITerm GCLK] getNet] getITerms]
  set macro_loads 0
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] in $macro_masters} {
      incr macro_loads
    }
  }
  if {$macro_loads == 0} {
    continue
  }
  if {$macro_loads != [llength $loads] - 1} {
    fail_stage "clock gate [plain_name [$inst getName]] drives a macro and other pins"
  }
  $inst swapMaster [$db findMaster $macro_clock_gate_master]
  incr macro_gates
}
puts "Macro clock gates: $macro_gates now $macro_clock_gate_master"
# A read and a write gate for each macro
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_gates != 2 * $macro_count} {
  fail_stage "expected [expr {2 * $macro_count}] macro clock gates for $macro_count macros, found $macro_gates"
}

# clock trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_OPTIONS)

# Spare flops must sit on leaves that no clock gate drives
set gated_spares {}
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [plain_name [$inst getName]]] && [is_scan_flop $inst]} {
    if {[clock_path_is_gated [$inst findITerm CLK]]} {
      lappend gated_spares [plain_name [$inst getName]]
    }
  }
}
if {[llength $gated_spares] > 0} {
  fail_stage "spare flops behind clock gates: [lrange $gated_spares 0 4]"
}

# Port budgets now count from the trees' mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# repair at both corners
estimate_parasitics -placement
report_corner_timing tree
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
set mended [buffer_input_ports $clock_ports]
if {$mended > 0} {
  puts "Port buffers: $mended inputs buffered again after setup repair"
}
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# mission mode timing
estimate_parasitics -placement
report_corner_timing cts
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1
source $script_dir/../../scripts/clock_report.tcl

# shift mode hold
# The chains' SI pins and the scan inputs are timed only in shift mode. The
# session drops the mission constraints for them, and the next stage reads
# those afresh. No cell is made smaller, which would slow mission paths.
set_mode shift
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing shift_tree
repair_timing -hold -skip_pin_swap -skip_size_down -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_timing shift

# checks
global_connect
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  fail_stage "[llength $missing] supply pins left open, such as [lrange $missing 0 4]"
}
report_cell_use cts

write_db $pnr_dir/4_cts.odb
