# CRQ B0: the metal-only changes, wired from spare cells on the routed A0 database

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
foreach library [lsort [glob $script_dir/../lib/*.tcl]] {
  source $library
}
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)

read_corner_libraries
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_stage_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The spare flops that each change takes are the patch's, read from the patched RTL
set patched [open $::env(ECO_RTL_TOP)]
set patched_text [read $patched]
close $patched
foreach {name key} {run_low RUN_SPARE_LOW run_high RUN_SPARE_HIGH run_seen RUN_SPARE_SEEN overdue OVERDUE_SPARE} {
  if {![regexp "localparam int $key = (\[0-9\]+);" $patched_text -> index]} {
    fail_stage "the patched RTL names no $key"
  }
  set spare_module($name) $index
}

# Registers and nets that the changes join
proc register_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [plain_name [$inst getName]]
    if {($inst_name eq $name || [string first "$name\$" $inst_name] == 0) && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail_stage "register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail_stage "[$inst getName]/$pin is not connected"
  }
  return $net
}

# The database keeps a bus bit's brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc kept_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    fail_stage "A0 has no net $name"
  }
  return $net
}

proc spare_flop {module bit} {
  set inst [[ord::get_db_block] findInst [db_name "g_spare\[$module\].u_spare.g_pair\[$bit\].u_flop"]]
  if {$inst eq "NULL"} {
    fail_stage "no spare flop $bit in module $module"
  }
  return $inst
}

set reset_n [pin_net [register_inst reset_core] QN]
set select_flop(0) [register_inst {u_scanner.level_select[0]}]
set select_flop(1) [register_inst {u_scanner.level_select[1]}]
set read_flop [register_inst {u_regs.core_read_data[1]}]
set run_flop(0) [spare_flop $spare_module(run_low) 0]
set run_flop(1) [spare_flop $spare_module(run_low) 1]
set run_flop(2) [spare_flop $spare_module(run_high) 0]
set run_flop(3) [spare_flop $spare_module(run_high) 1]
set peel_flop [spare_flop $spare_module(run_seen) 0]
set level0_flop [spare_flop $spare_module(run_seen) 1]
set flag_flop [spare_flop $spare_module(overdue) 0]
set found_flop [spare_flop $spare_module(overdue) 1]

# Each change as gates: name, function, inputs. An input is an A0 net, the net on a register's pin, or the output
# of an earlier gate of the change. "and" and "or" are the AO22 of a spare mux.
set nets(reset_n)      $reset_n
set nets(pending0)     [kept_net {u_scanner.pending[0]}]
set nets(peel)         [kept_net u_scanner.peel_any]
set nets(entry0_n)     [pin_net [register_inst {u_scanner.entry_level[0]}] QN]
set nets(entry1_n)     [pin_net [register_inst {u_scanner.entry_level[1]}] QN]
set nets(scan_enable)  [pin_net $select_flop(0) SE]
set nets(scan_in0)     [pin_net $select_flop(0) SI]
set nets(scan_in1)     [pin_net $select_flop(1) SI]
foreach bit {0 1 2 3} {
  set nets(run$bit) [pin_net $run_flop($bit) QN]
}
set nets(peel_seen)    [pin_net $peel_flop QN]
set nets(level0_seen)  [pin_net $level0_flop QN]
for {set lane 0} {$lane < 8} {incr lane} {
  set nets(overdue$lane) [kept_net "u_state_pipe.lane_overdue\[$lane\]"]
}
set nets(sweep_n)      [pin_net [register_inst u_state_pipe.p2_sweep] QN]
set nets(write)        [kept_net u_regs.register_write]
set nets(read)         [kept_net u_regs.register_read]
set nets(live)         [kept_net u_regs.access_live]
set nets(status)       [kept_net u_regs.status_selected]
set nets(data1_n)      [pin_net [register_inst {u_regs.access_data[1]}] QN]
set nets(read1_old)    [pin_net $read_flop D]
set nets(flag)         [pin_net $flag_flop QN]
set nets(found_seen)   [pin_net $found_flop QN]
if {[pin_net $select_flop(1) SE] ne $nets(scan_enable)} {
  fail_stage "the level select flops have different scan enables"
}

# Level 0 run counter (ECO 1). The override loads 0 into the select flops through their scan input, so the select's
# own path gains no gate: in mission mode the scan enable is low, the override raises SE, and SI is held low.
set change(1) {
  peel_n       inv  {peel}
  pending0_n   inv  {pending0}
  entry_zero   and  {entry0_n entry1_n}
  live0        and  {reset_n level0_seen}
  peel0_n      nand {peel_seen entry_zero}
  clear_n      and  {live0 peel0_n}
  carry1       and  {peel_seen run0}
  carry2       and  {carry1 run1}
  carry3       and  {carry2 run2}
  sum0         xor  {run0 peel_seen}
  sum1         xor  {run1 carry1}
  sum2         xor  {run2 carry2}
  sum3         xor  {run3 carry3}
  run0_d       nand {clear_n sum0}
  run1_d       nand {clear_n sum1}
  run2_d       nand {clear_n sum2}
  run3_d       nand {clear_n sum3}
  low_any      or   {run0 run1}
  high_both    and  {run2 run3}
  at13         and  {high_both low_any}
  override     and  {level0_seen at13}
  select_se    or   {scan_enable override}
  select0_si   and  {scan_in0 scan_enable}
  select1_si   and  {scan_in1 scan_enable}
}
set drives(1) [list peel_n [list $peel_flop D] pending0_n [list $level0_flop D] \
  run0_d [list $run_flop(0) D] run1_d [list $run_flop(1) D] run2_d [list $run_flop(2) D] run3_d [list $run_flop(3) D] \
  select_se [list $select_flop(0) SE] select_se [list $select_flop(1) SE] \
  select0_si [list $select_flop(0) SI] select1_si [list $select_flop(1) SI]]
set anchor(1) [list $select_flop(0) $select_flop(1) $run_flop(0) $run_flop(2) $peel_flop]

# Overdue flag and its read (ECO 2)
set change(2) {
  any01_n      nor  {overdue0 overdue1}
  any23_n      nor  {overdue2 overdue3}
  any45_n      nor  {overdue4 overdue5}
  any67_n      nor  {overdue6 overdue7}
  any03        nand {any01_n any23_n}
  any47        nand {any45_n any67_n}
  any_n        nor  {any03 any47}
  found_d      or   {sweep_n any_n}
  write_n      nand {write status}
  clear_n      or   {write_n data1_n}
  hold         and  {flag clear_n}
  flag_next    or   {found_seen hold}
  flag_d       nand {reset_n flag_next}
  read_live    and  {live read}
  read_status  and  {status flag}
  read_flag    and  {read_live read_status}
  read1_d      or   {read1_old read_flag}
}
set drives(2) [list found_d [list $found_flop D] flag_d [list $flag_flop D] read1_d [list $read_flop D]]
set anchor(2) [list $flag_flop $read_flop]

# Spare gates by function, with their input pins in order and their output
set spare_pins {
  nand {u_nand {A B} Y}
  nor  {u_nor {A B} Y}
  inv  {u_inv {A} Y}
  xor  {u_xor {A B} Y}
  and  {u_mux {A1 A2 B1 B2} Y}
  or   {u_mux {A1 A2 B1 B2} Y}
}
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^g_spare\[([0-9]+)\]\.u_spare\.(.*)$} [plain_name [$inst getName]] -> module cell]} {
    continue
  }
  switch -regexp -- $cell {
    {u_nand$} { dict lappend free_spares nand $inst }
    {u_nor$} { dict lappend free_spares nor $inst }
    {u_inv$} { dict lappend free_spares inv $inst }
    {^u_xor$} { dict lappend free_spares xor $inst }
    {^u_mux$} { dict lappend free_spares ao22 $inst }
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {kind x y} {
  global free_spares
  set pool [expr {$kind in {and or} ? "ao22" : $kind}]
  set best ""
  set best_distance 0
  foreach inst [dict get $free_spares $pool] {
    lassign [inst_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail_stage "no free spare for a $kind gate"
  }
  dict set free_spares $pool [lsearch -all -inline -not -exact [dict get $free_spares $pool] $best]
  return [list $best $best_distance]
}

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# Wire each change: take the spare nearest the change's registers, cut its inputs from their ties and join them
# to the change's nets, and give its output a net of its own.
set used [dict create]
foreach number {1 2} {
  set x 0
  set y 0
  foreach inst $anchor($number) {
    lassign [inst_centre $inst] ix iy
    set x [expr {$x + $ix / [llength $anchor($number)]}]
    set y [expr {$y + $iy / [llength $anchor($number)]}]
  }
  set furthest 0
  foreach {gate kind inputs} $change($number) {
    lassign [take_spare $kind $x $y] inst distance
    set furthest [expr {max($furthest, $distance)}]
    lassign [dict get $spare_pins $kind] cell pins output
    switch $kind {
      and { set sources [list [lindex $inputs 0] [lindex $inputs 1] tie tie] }
      or { set sources [list [lindex $inputs 0] [lindex $inputs 0] [lindex $inputs 1] [lindex $inputs 1]] }
      default { set sources $inputs }
    }
    foreach pin $pins source $sources {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$source eq "tie"} {
        continue
      }
      if {![info exists nets($source)]} {
        fail_stage "change $number: gate $gate reads $source before it is made"
      }
      if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
      }
      $iterm connect $nets($source)
      touch $nets($source)
    }
    set out_term [$inst findITerm $output]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      } else {
        touch $old
      }
    }
    set net [odb::dbNet_create $block "eco$number.$gate"]
    $out_term connect $net
    set nets($gate) $net
    touch $net
    dict lappend used $number "[$inst getName] ($kind)"
  }

  # The change's outputs drive the registers' D pins in place of their A0 nets
  foreach {gate target} $drives($number) {
    lassign $target inst pin
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $nets($gate)
  }
  puts [format "ECO %d: %d spare gates, the furthest %.1f um from the change's registers" $number \
    [llength [dict get $used $number]] [micron $furthest]]
}

foreach number {1 2} {
  foreach entry [dict get $used $number] {
    puts "ECO $number uses $entry"
  }
}

# Only the touched nets are routed again, on M2 and above, so M1 and every cell stay as they are
global_route -start_incremental
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "ECO: $rerouted nets routed again"

set pin_covers [add_macro_pin_covers $macro_masters $macro_pin_cover_depth]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $pnr_dir/6_final_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set drc_count [drt::detailed_route_num_drvs]
remove_macro_pin_covers $pin_covers
puts "Routing: $drc_count violations after the ECO"
if {$drc_count != 0} {
  fail_stage "$drc_count routing violations after the ECO"
}
set layer_faults [routing_layer_faults $top_layer $keep_out_layers]
foreach fault $layer_faults {
  puts "FAIL routing: $fault"
}
if {[llength $layer_faults] > 0} {
  fail_stage "routing breaks the layer plan"
}
global_connect

write_db $pnr_dir/6_final_eco.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells $filler_masters $pnr_dir/final.v

# timing on extracted parasitics
extract_for_corners $pnr_dir/final.spef
report_corner_timing final
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $pnr_dir/final_timing.rpt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $pnr_dir/final_timing.rpt
}
set_mode shift
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
read_corner_spef $pnr_dir/final.spef
report_corner_timing final_shift

file rename -force $pnr_dir/6_final_eco.odb $pnr_dir/6_final.odb
file copy -force $pnr_dir/6_final.odb $pnr_dir/final.odb
