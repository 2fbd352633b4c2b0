# CRQ B1: the cell output stage's reset fix, wired from spare cells on the routed B0 database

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

# Registers and nets of the fix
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The gate that computes a data input, past the hold and repair buffers in front of it
proc last_gate {inst pin} {
  set net [pin_net $inst $pin]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      fail_stage "[$inst getName]/$pin has no driving gate"
    }
    set gate [$driver getInst]
    if {![is_buffer $gate]} {
      return $gate
    }
    set net [pin_net $gate A]
  }
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique $nets]
}

set valid_flop [register_inst u_cell_out.sending_valid]
set beat_flop(0) [register_inst {u_cell_out.next_beat[0]}]
set beat_flop(1) [register_inst {u_cell_out.next_beat[1]}]
set early_flop [register_inst reset_early]
set stage_flops [list $valid_flop $beat_flop(0) $beat_flop(1)]

# The clock gate: the three flops share one gated clock net, and no other flop hangs on it
set gated_net [pin_net $valid_flop CLK]
foreach flop $stage_flops {
  if {[pin_net $flop CLK] ne $gated_net} {
    fail_stage "[$flop getName] is not on the gated clock of sending_valid"
  }
}
set clock_gate [[net_driver $gated_net] getInst]
while {[is_buffer $clock_gate]} {
  set clock_gate [[net_driver [pin_net $clock_gate A]] getInst]
}
if {![is_clock_gate $clock_gate]} {
  fail_stage "the clock of sending_valid comes from [$clock_gate getName], not a clock gate"
}
proc clocked_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set flops [concat $flops [clocked_flops [pin_net $inst Y]]]
    } else {
      lappend flops $inst
    }
  }
  return $flops
}
set gated_flops [clocked_flops [pin_net $clock_gate GCLK]]
if {[lsort $gated_flops] ne [lsort $stage_flops]} {
  fail_stage "[$clock_gate getName] clocks [llength $gated_flops] cells, not only the three of the stage"
}

# not_restart: the one net that the last gates of sending_valid and next_beat[0] both read, apart from the
# flops' own outputs. restart is the input of its inverter.
set own_outputs [lmap flop $stage_flops {pin_net $flop QN}]
set valid_gate [last_gate $valid_flop D]
set shared {}
foreach net [input_nets $valid_gate] {
  if {$net in [input_nets [last_gate $beat_flop(0) D]] && $net ni $own_outputs} {
    lappend shared $net
  }
}
if {[llength $shared] != 1} {
  fail_stage "the data cones of sending_valid and next_beat\[0\] share [llength $shared] nets, not one"
}
set not_restart [lindex $shared 0]
set inverter [[net_driver $not_restart] getInst]
if {![string match INV* [[$inverter getMaster] getName]]} {
  fail_stage "not_restart comes from [$inverter getName], not an inverter"
}
set restart [pin_net $inverter A]

# The pins of the three data cones that read not_restart, two gates deep at most. The walk stops at flops,
# ports and clock gates.
proc cone_pins {gate net depth} {
  set pins {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getNet] eq $net} {
      lappend pins $iterm
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$depth > 1 && $driver ne ""} {
      set source [$driver getInst]
      if {[$source findITerm CLK] eq "NULL" && ![is_clock_gate $source]} {
        set pins [concat $pins [cone_pins $source $net [expr {$depth - 1}]]]
      }
    }
  }
  return $pins
}
set hold_pins {}
foreach flop $stage_flops {
  set pins [lsort -unique [cone_pins [last_gate $flop D] $not_restart 2]]
  if {[llength $pins] == 0} {
    fail_stage "the data cone of [$flop getName] does not read not_restart"
  }
  foreach iterm $pins {
    puts "ECO 3: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads not_restart for [$flop getName]"
  }
  set hold_pins [concat $hold_pins $pins]
}

set nets(beat0_n)       [pin_net $beat_flop(0) QN]
set nets(beat1_n)       [pin_net $beat_flop(1) QN]
set nets(restart)       $restart
set nets(scan_enable)   [pin_net $clock_gate SE]

# reset_early_n from the copy nearest the stage: the flop sits far from it, and a long wire on its QN would slow
# every path from reset_early. The copies are the nets behind an even number of inverters, through buffers.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set x 0
set y 0
set anchor [concat $stage_flops [list $clock_gate]]
foreach inst $anchor {
  lassign [inst_centre $inst] ix iy
  set x [expr {$x + $ix / [llength $anchor]}]
  set y [expr {$y + $iy / [llength $anchor]}]
}
set copies {}
set frontier [list [list [pin_net $early_flop QN] 0]]
for {set level 0} {$level < 4 && [llength $frontier] > 0} {incr level} {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    if {!$inverted} {
      lappend copies $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend next [list [pin_net $load Y] [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  set frontier $next
}
set best_distance -1
foreach net $copies {
  lassign [inst_centre [[net_driver $net] getInst]] dx dy
  set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  if {$best_distance < 0 || $distance < $best_distance} {
    set nets(reset_early_n) $net
    set best_distance $distance
  }
}
puts [format "ECO 3: reset_early_n from %s, one of %d copies, driven %.1f um from the centre" \
  [$nets(reset_early_n) getName] [llength $copies] [micron $best_distance]]
puts "ECO 3: clock gate [$clock_gate getName], not_restart [$not_restart getName], restart [$restart getName],\
  test enable [$nets(scan_enable) getName], [llength $hold_pins] pins to move"

# Timing at the touched pins before the change
proc plain_inst {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc report_fix_pins {label} {
  global stage_flops clock_gate
  set pins [lmap flop $stage_flops {get_pins "[plain_inst $flop]/D"}]
  lappend pins [get_pins "[plain_inst $clock_gate]/SE"] [get_pins "[plain_inst $clock_gate]/ENA"]
  foreach pin $pins {
    set name [get_full_name $pin]
    set line "Timing $label $name:"
    foreach {corner side} {slow max fast min} {
      set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner]
      if {[llength $paths] == 0} {
        append line " $corner $side untimed,"
      } else {
        append line [format " %s %s %.1f ps," $corner $side [get_property [lindex $paths 0] slack]]
      }
    }
    puts [string trimright $line ,]
  }
}
read_corner_spef $::env(ECO_START_SPEF)
report_corner_timing b0
report_fix_pins b0

# The change as gates: name, function, inputs. "or" is a spare mux's AO22 with each input on both pins of a pair.
set change(3) {
  beat_any     nand {beat0_n beat1_n}
  drop         nor  {reset_early_n beat_any}
  hold_n       nor  {restart drop}
  gate_enable  or   {scan_enable drop}
}

set spare_pins {
  nand {u_nand {A B} Y}
  nor  {u_nor {A B} Y}
  inv  {u_inv {A} Y}
  xor  {u_xor {A B} Y}
  and  {u_mux {A1 A2 B1 B2} Y}
  or   {u_mux {A1 A2 B1 B2} Y}
}

# Free spares: an output that drives nothing, and inputs driven only by tie cells or by the spare module's own
# select inverter. B0's gates fail the test.
proc is_free_spare {inst module} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        return 0
      }
      set source [$driver getInst]
      if {![string match TIE* [[$source getMaster] getName]] &&
          [string first "g_spare\[$module\].u_spare." [plain_name [$source getName]]] != 0} {
        return 0
      }
    }
  }
  return 1
}

set free_spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^g_spare\[([0-9]+)\]\.u_spare\.(.*)$} [plain_name [$inst getName]] -> module cell]} {
    continue
  }
  set pool [switch -regexp -- $cell {
    {u_nand$} { string cat nand }
    {u_nor$} { string cat nor }
    {u_inv$} { string cat inv }
    {^u_xor$} { string cat xor }
    {^u_mux$} { string cat ao22 }
    default { string cat "" }
  }]
  if {$pool eq ""} {
    continue
  }
  incr spare_count
  if {[is_free_spare $inst $module]} {
    dict lappend free_spares $pool $inst
  }
}
set free_count [llength [concat {*}[dict values $free_spares]]]
puts "ECO 3: $free_count of $spare_count spare gates free after B0"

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

# Only the nets whose pins change are routed again, on M2 and above, so M1 and every cell stay as they are
global_route -start_incremental

foreach {gate kind inputs} $change(3) {
  lassign [take_spare $kind $x $y] inst distance
  lassign [dict get $spare_pins $kind] cell pins output
  switch $kind {
    and { set sources [list [lindex $inputs 0] [lindex $inputs 1] tie tie] }
    or { set sources [list [lindex $inputs 0] [lindex $inputs 0] [lindex $inputs 1] [lindex $inputs 1]] }
    default { set sources $inputs }
  }
  foreach pin $pins source $sources {
    if {$source eq "tie"} {
      continue
    }
    if {![info exists nets($source)]} {
      fail_stage "gate $gate reads $source before it is made"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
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
  set net [odb::dbNet_create $block "eco3.$gate"]
  $out_term connect $net
  set nets($gate) $net
  touch $net
  puts [format "ECO 3 uses %s (%s) for %s, %.1f um from the centre of the flops and the clock gate" \
    [$inst getName] $kind $gate [micron $distance]]
}

# hold_n takes not_restart's place in the three cones, and gate_enable the clock gate's test enable
foreach iterm $hold_pins {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $nets(hold_n)
}
set se_term [$clock_gate findITerm SE]
touch [$se_term getNet]
$se_term disconnect
$se_term connect $nets(gate_enable)
puts "ECO 3: [expr {[llength $change(3)] / 3}] spare gates wired"
write_db $pnr_dir/6_1_wired.odb

set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "ECO: $rerouted nets routed again"
write_db $pnr_dir/6_2_global.odb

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

# Timing on extracted parasitics
extract_for_corners $pnr_dir/final.spef
report_corner_timing final
report_fix_pins b1
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $pnr_dir/final_timing.rpt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $pnr_dir/final_timing.rpt
}
set fix_pins [concat [lmap flop $stage_flops {get_pins "[plain_inst $flop]/D"}] \
  [list [get_pins "[plain_inst $clock_gate]/SE"]]]
file delete $pnr_dir/fix_timing.rpt
foreach pin $fix_pins {
  report_checks -to $pin -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $pnr_dir/fix_timing.rpt
  report_checks -to $pin -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $pnr_dir/fix_timing.rpt
}
set_mode shift
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
read_corner_spef $pnr_dir/final.spef
report_corner_timing final_shift

file rename -force $pnr_dir/6_final_eco.odb $pnr_dir/6_final.odb
file copy -force $pnr_dir/6_final.odb $pnr_dir/final.odb
