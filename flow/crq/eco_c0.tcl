# CRQ C0: the level counters, added in free sites of the routed B1 database

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
foreach library [lsort [glob $script_dir/../lib/*.tcl]] {
  source $library
}
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)

read_corner_libraries
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_stage_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_corner_spef $::env(ECO_START_SPEF)
report_corner_timing b1


# The counters' cells, ports and nets from their own synthesis
source $::env(ECO_CELLS)

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail_stage "B1 has no instance $name"
  }
  return $inst
}

proc register_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [plain_name [$inst getName]]
    if {[string first "$name\$" $inst_name] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail_stage "register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc kept_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    fail_stage "B1 has no net $name"
  }
  return $net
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

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of the core clock: nets of clk's tree after its last buffer and before any clock gate that clock
# B1's flops, with their latency at SS as B1 has it
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
      [source_port_of $driver] ne "clk" || [clock_path_is_gated $driver]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
      set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"]
      set latency [pin_latency $pin clk slow]
      if {$latency eq ""} {
        fail_stage "no arrival of clk at [get_full_name $pin]"
      }
      lappend leaves [list $net {*}[inst_centre [$driver getInst]] $latency]
      break
    }
  }
}
if {[llength $leaves] == 0} {
  fail_stage "no leaf net of clk found"
}

# B1 as it stands: every instance is held in place, and the fill goes
set b1_insts {}
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    odb::dbInst_destroy $inst
    incr removed_fill
    continue
  }
  lappend b1_insts $inst
}
set b1_status [dict create]
foreach inst $b1_insts {
  dict set b1_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set b1_nets [dict create]
foreach net [$block getNets] {
  dict set b1_nets [$net getName] $net
}
puts "ECO: [llength $b1_insts] B1 instances locked, $removed_fill fill and decap cells removed"

# The anchor of the counters: the response registers that they feed
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend read_flops [register_inst "u_regs.core_read_data\[$bit\]"]
}
set status_flops [list [register_inst {u_regs.core_status[0]}] [register_inst {u_regs.core_status[1]}]]
set anchor_x 0
set anchor_y 0
foreach inst [concat $read_flops $status_flops] {
  lassign [inst_centre $inst] x y
  set anchor_x [expr {$anchor_x + $x / 34.0}]
  set anchor_y [expr {$anchor_y + $y / 34.0}]
}
puts [format "ECO: response registers centred at %.1f %.1f um" [micron $anchor_x] [micron $anchor_y]]

# Copies of a net through B1's buffers and inverters, as {net inverted} pairs
proc net_copies {net depth} {
  set copies {}
  set frontier [list [list $net 0]]
  for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach entry $frontier {
      lappend copies $entry
      foreach iterm [[lindex $entry 0] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend next [list [pin_net $load Y] [expr {[lindex $entry 1] ^ [string match INV* $master]}]]
        }
      }
    }
    set frontier $next
  }
  return $copies
}

# Every tap is isolated by a new inverter or buffer beside the net's driver, so that B1's net gains one small
# input and the wire to the counters hangs on the new cell. Taps that branched off existing copies slowed B1's
# read paths by up to 50 ps in the first trials.
set inverter_master INVx1_ASAP7_75t_R
set buffer_master BUFx2_ASAP7_75t_R
set tap_inverters {}
proc tap_net {label net inverted} {
  global block db inverter_master buffer_master tap_inverters
  set master [expr {$inverted ? $inverter_master : $buffer_master}]
  set cell [odb::dbInst_create $block [$db findMaster $master] "u_regs.u_level_counters.tap_${label}_cell"]
  set output [odb::dbNet_create $block "u_regs.u_level_counters.tap_$label"]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  set driver [net_driver $net]
  if {$driver eq ""} {
    fail_stage "tap $label: [$net getName] has no driver"
  }
  lassign [inst_centre [$driver getInst]] x y
  $cell setLocation $x $y
  lappend tap_inverters $cell
  return $output
}

# The copy of a net, through B1's buffers and inverters, of the wanted polarity with the most setup slack
proc best_copy {label net inverted} {
  set best ""
  set best_slack ""
  foreach entry [net_copies $net 4] {
    lassign $entry copy polarity
    set driver [net_driver $copy]
    if {$polarity != $inverted || $driver eq ""} {
      continue
    }
    set pin [get_pins [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    set slack [get_property $pin slack_max]
    if {$best eq "" || $slack > $best_slack} {
      set best $copy
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    fail_stage "tap $label: no copy of [$net getName]"
  }
  if {$best_slack > 1e-6} {
    puts "ECO tap $label: [$best getName], on no timed path"
  } else {
    puts [format "ECO tap %s: %s, setup slack %.1f ps" $label [$best getName] [sta::time_sta_ui $best_slack]]
  }
  return $best
}

# Taps
# Registers of B1 have only QN, so a true value is an inverted copy of QN. Spare flops hold their values
# inverted, so their QN is the true value.
set taps [dict create]
dict set taps reset_core [tap_net reset_core [best_copy reset_core [pin_net [register_inst reset_core] QN] 1] 0]
dict set taps entry_packed [tap_net entry_packed [pin_net [register_inst u_packer.entry_packed] QN] 1]
for {set bit 0} {$bit < 2} {incr bit} {
  dict set taps "entry_level\[$bit\]" [tap_net entry_level_$bit \
    [pin_net [register_inst "u_scanner.entry_level\[$bit\]"] QN] 1]
}
dict set taps entry_valid [tap_net entry_valid [pin_net [register_inst u_scanner.entry_valid] QN] 1]
dict set taps entry_ready [tap_net entry_ready [pin_net [register_inst u_packer.entry_ready] QN] 1]
dict set taps overdue_seen [tap_net overdue_seen [pin_net [find_inst {g_spare[42].u_spare.g_pair[1].u_flop}] QN] 0]
dict set taps select_override [tap_net select_override [kept_net eco1.override] 0]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set taps "select_pending\[$bit\]" [tap_net select_pending_$bit \
    [kept_net "u_scanner.pending\[[expr {$bit + 1}]\]"] 0]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set taps "access_address\[$bit\]" [tap_net access_address_$bit \
    [pin_net [register_inst "u_regs.access_address\[$bit\]"] QN] 1]
}
foreach name {access_live register_read register_write} {
  dict set taps $name [tap_net $name [kept_net u_regs.$name] 0]
}

# The test enable: scan_en reaches B1's inferred clock gates through a buffer tree, whose nets are its copies
set scan_enable_copies {}
foreach inst $b1_insts {
  if {[is_clock_gate $inst] && [string match "clockgate*" [plain_name [$inst getName]]]} {
    set net [[$inst findITerm SE] getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [source_port_of $driver] eq $scan_enable_port} {
      lappend scan_enable_copies [list $net {*}[inst_centre [$driver getInst]]]
    }
  }
}
set scan_enable_copies [lsort -unique $scan_enable_copies]
if {[llength $scan_enable_copies] == 0} {
  fail_stage "no test enable net of B1's inferred clock gates"
}

proc nearest_copy {copies x y} {
  set best ""
  set best_distance -1
  foreach copy $copies {
    lassign $copy net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Every input but the clock and the test enable is tapped
foreach port $eco_ports {
  lassign $port name direction width
  for {set bit 0} {$bit < $width} {incr bit} {
    set bit_name [expr {$width == 1 ? $name : "$name\[$bit\]"}]
    if {$direction eq "input" && $name ni {clk scan_en} && ![dict exists $taps $bit_name]} {
      fail_stage "input $bit_name of the counters has no tap"
    }
  }
}

# The counters' cells
# Names keep their brackets escaped, as the netlist reader stores them, so that sign-off's parasitics find the
# pins of the new flops. Flops become their scan twins, as the flow's swap makes them, with scan_en on SE.
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}
set new_insts {}
set new_flops {}
set clock_sinks {}
set scan_enable_sinks {}
set output_nets [dict create]
set output_names {}
foreach port $eco_ports {
  if {[lindex $port 1] eq "output"} {
    lappend output_names [lindex $port 0]
  }
}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set base [regsub {_ASAP7_75t_.*$} $master_name {}]
  set flavour [regsub {^.*(_ASAP7_75t_.*)$} $master_name {\1}]
  if {[dict exists $scan_twins $base]} {
    set master_name [dict get $scan_twins $base]$flavour
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail_stage "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend new_insts $inst
  if {[is_scan_flop $inst]} {
    lappend new_flops $inst
    lappend scan_enable_sinks [$inst findITerm SE]
  }
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail_stage "$master_name has no pin $pin"
    }
    if {$net_name eq "clk"} {
      lappend clock_sinks $iterm
      continue
    }
    if {$net_name eq "scan_en"} {
      lappend scan_enable_sinks $iterm
      continue
    }
    if {[dict exists $taps $net_name]} {
      set net [dict get $taps $net_name]
    } elseif {[lsearch -exact $output_names [regsub {\[[0-9]+\]$} $net_name {}]] >= 0} {
      if {![dict exists $output_nets $net_name]} {
        dict set output_nets $net_name [odb::dbNet_create $block [db_name "u_regs.counter_$net_name"]]
      }
      set net [dict get $output_nets $net_name]
    } else {
      set net [$block findNet [db_name $net_name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $net_name]]
      }
    }
    $iterm connect $net
    touch $net
  }
}

# The response registers take the counters' answer through their scan multiplexers, so that B1's answer
# path to their D pins, which holds B1's worst setup path, gains nothing. In mission mode the take raises SE
# and SI carries the count, or 0 for the status. In shift scan_en raises SE and SI passes the chain.
proc add_gate {name master inputs output} {
  global block db new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_cell"]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $output] connect $net
  lappend new_insts $inst
  touch $net
  return $net
}
set response_scan_enable [pin_net [lindex $read_flops 0] SE]
if {[source_port_of [net_driver $response_scan_enable]] ne $scan_enable_port} {
  fail_stage "the response registers' SE net [$response_scan_enable getName] does not come from $scan_enable_port"
}
touch $response_scan_enable
set scan_enable_n [add_gate u_regs.eco4_scan_enable_n INVx1_ASAP7_75t_R [list A $response_scan_enable] Y]
set read_se [add_gate u_regs.eco4_read_se OR2x2_ASAP7_75t_R \
  [list A $response_scan_enable B [dict get $output_nets read_take]] Y]
set status_se [add_gate u_regs.eco4_status_se OR2x2_ASAP7_75t_R \
  [list A $response_scan_enable B [dict get $output_nets status_take]] Y]
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [lindex $read_flops $bit]
  set chain_net [pin_net $flop SI]
  touch $chain_net
  set si [add_gate "u_regs.eco4_read_si_$bit" AO22x1_ASAP7_75t_R [list A1 $response_scan_enable A2 $chain_net \
    B1 $scan_enable_n B2 [dict get $output_nets "read_value\[$bit\]"]] Y]
  foreach {pin net} [list SI $si SE $read_se] {
    [$flop findITerm $pin] disconnect
    [$flop findITerm $pin] connect $net
  }
}
for {set bit 0} {$bit < 2} {incr bit} {
  set flop [lindex $status_flops $bit]
  set chain_net [pin_net $flop SI]
  touch $chain_net
  set si [add_gate "u_regs.eco4_status_si_$bit" AND2x2_ASAP7_75t_R [list A $response_scan_enable B $chain_net] Y]
  foreach {pin net} [list SI $si SE $status_se] {
    [$flop findITerm $pin] disconnect
    [$flop findITerm $pin] connect $net
  }
}
foreach name [dict keys $taps] {
  touch [dict get $taps $name]
}
puts "ECO: [llength $new_insts] cells added, [llength $new_flops] of them scan flops,\
  [llength $tap_inverters] tap inverters, [llength $clock_sinks] clock pins to hang on the tree"

# Placement
set c0_place_density 0.6

# Each new cell starts at the response registers. Each pass moves it to the mean of the pins that it shares a
# net with (nets of up to 40 pins, clock pins left out), with the registers' centre counted as one more pin, so
# the counts stay together near their reads and the cells beside the taps move out towards them. Clock gates
# then go to the middle of the flops that they clock, and detailed placement moves only the new cells into
# free sites.
set movable [concat $new_insts $tap_inverters]
proc net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lappend points [inst_centre $inst]
  }
  return $points
}
foreach inst $new_insts {
  $inst setLocation [expr {round($anchor_x)}] [expr {round($anchor_y)}]
}
foreach inst $tap_inverters {
  $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 12} {incr pass} {
  set moves {}
  foreach inst $new_insts {
    set xs $anchor_x
    set ys $anchor_y
    set count 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK GCLK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach point [net_points $net $inst] {
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
        incr count
      }
    }
    lappend moves $inst [expr {round($xs / $count)}] [expr {round($ys / $count)}]
  }
  foreach {inst x y} $moves {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![is_clock_gate $inst]} {
    continue
  }
  set points [net_points [[$inst findITerm GCLK] getNet] $inst]
  if {[llength $points] > 0} {
    set xs 0
    set ys 0
    foreach point $points {
      set xs [expr {$xs + [lindex $point 0]}]
      set ys [expr {$ys + [lindex $point 1]}]
    }
    $inst setLocation [expr {round($xs / [llength $points])}] [expr {round($ys / [llength $points])}]
  }
}
foreach inst $tap_inverters {
  $inst setPlacementStatus PLACED
}

# The tap cells are legalized beside their sources first and then held there
detailed_placement
foreach inst $tap_inverters {
  $inst setPlacementStatus LOCKED
}

# The global placer then packs the new cells by their nets into the free space around that start, with every B1
# cell fixed, at a density that leaves the router room where the counters' nets meet
global_placement -skip_initial_place -density $c0_place_density -pad_left 1 -pad_right 1
detailed_placement
check_placement -verbose
set displacement 0
foreach inst $movable {
  lassign [inst_centre $inst] x y
  set displacement [expr {max($displacement, abs($x - $anchor_x) + abs($y - $anchor_y))}]
}
puts [format "ECO: new cells placed up to %.1f um from the response registers" [micron $displacement]]

# Test enable
# The new SE pins stand together, so they take scan_en through new buffers of up to 16 pins each, cut from the
# pins sorted west to east and then south to north, each fed from the nearest copy of scan_en. On the copies
# themselves the clock gates' SE pins saw 469 ps of slew at SS.
set scan_enable_buffers 0
set points [lsort -real -index 0 [lmap iterm $scan_enable_sinks {list {*}[inst_centre [$iterm getInst]] $iterm}]]
for {set first 0} {$first < [llength $points]} {incr first 16} {
  set group [lsort -real -index 1 [lrange $points $first [expr {$first + 15}]]]
  set x 0
  set y 0
  foreach entry $group {
    set x [expr {$x + [lindex $entry 0] / double([llength $group])}]
    set y [expr {$y + [lindex $entry 1] / double([llength $group])}]
  }
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_en_c0_$scan_enable_buffers"]
  set output [odb::dbNet_create $block "scan_en_c0_${scan_enable_buffers}_net"]
  set source [nearest_copy $scan_enable_copies $x $y]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  touch $source
  touch $output
  foreach entry $group {
    [lindex $entry 2] connect $output
  }
  incr scan_enable_buffers
}
detailed_placement
puts "ECO: [llength $scan_enable_sinks] test enable pins on $scan_enable_buffers new buffers of scan_en"

# Clock
# Each new clock pin hangs on a leaf net of the core clock tree, at most two on one leaf, so that no B1 leaf
# loses its edge: with up to ten, B1's flops on the most loaded leaves saw 100 ps of clock slew. A clock gate
# goes on the nearest leaf among the earliest eighth and moves beside that leaf's buffer, so its flops, one gate
# behind, stay within the flow's skew limit, and the wire to them hangs on the gate. Hanging the gates one level higher, in place of a leaf buffer, moved B1's leaves below by up to 35 ps.
set leaf_limit 2
set sorted_latencies [lsort -real [lmap leaf $leaves {lindex $leaf 3}]]
set early_latency [lindex $sorted_latencies [expr {[llength $sorted_latencies] / 8}]]
set leaf_use [dict create]
proc take_leaf {candidates x y} {
  global leaf_use leaf_limit
  set best ""
  set best_distance -1
  foreach leaf $candidates {
    lassign $leaf net lx ly
    if {[dict exists $leaf_use [$net getName]] && [dict get $leaf_use [$net getName]] >= $leaf_limit} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail_stage "no leaf of clk with room for another new clock pin"
  }
  dict incr leaf_use [[lindex $best 0] getName]
  return $best
}
set early_leaves [lmap leaf $leaves {expr {[lindex $leaf 3] <= $early_latency ? $leaf : [continue]}}]
set median_latency [lindex $sorted_latencies [expr {[llength $sorted_latencies] / 2}]]
set half_leaves [lmap leaf $leaves {expr {[lindex $leaf 3] <= $median_latency ? $leaf : [continue]}}]
set gate_sinks {}
set flop_sinks {}
foreach iterm $clock_sinks {
  if {[is_clock_gate [$iterm getInst]]} {
    lappend gate_sinks $iterm
  } else {
    lappend flop_sinks $iterm
  }
}
foreach iterm $gate_sinks {
  lassign [take_leaf $early_leaves {*}[inst_centre [$iterm getInst]]] net lx ly
  $iterm connect $net
  touch $net
  [$iterm getInst] setLocation [expr {round($lx)}] [expr {round($ly)}]
}

# The ungated flops reach a leaf of the earlier half through a new buffer beside the leaf's own, up to four a buffer within
# 15 um, so that the leaf carries one short branch for them and the buffer's delay keeps them within the skew
# limit
set flop_buffers [dict create]
set clock_buffer_master [lindex $clock_buffers 0]
foreach iterm $flop_sinks {
  lassign [inst_centre [$iterm getInst]] x y
  set best ""
  set best_distance -1
  dict for {name entry} $flop_buffers {
    lassign $entry buffer output count bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$count < 4 && $distance < [dbu 15] && ($best_distance < 0 || $distance < $best_distance)} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf [lindex [lsort -real -index 0 [lmap leaf $half_leaves {
    lassign $leaf net lx ly
    if {[dict exists $leaf_use [$net getName]] && [dict get $leaf_use [$net getName]] >= $leaf_limit} {
      continue
    }
    list [expr {abs($lx - $x) + abs($ly - $y)}] $leaf
  }]] 0]
  if {$best eq "" && $leaf ne ""} {
    lassign [lindex $leaf 1] net lx ly
    dict incr leaf_use [$net getName]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer_master] "clkbuf_c0_[dict size $flop_buffers]"]
    set output [odb::dbNet_create $block "clknet_c0_[dict size $flop_buffers]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $output setSigType CLOCK
    $buffer setLocation [expr {round($lx)}] [expr {round($ly)}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    touch $net
    touch $output
    set best [$output getName]
    dict set flop_buffers $best [list $buffer $output 0 $lx $ly]
  }
  if {$best eq ""} {
    fail_stage "no leaf of clk with room for a buffer of the new flops"
  }
  lassign [dict get $flop_buffers $best] buffer output count bx by
  $iterm connect $output
  dict set flop_buffers $best [list $buffer $output [expr {$count + 1}] $bx $by]
}
detailed_placement
check_placement -verbose
puts [format "ECO: %d clock gates and %d flops on %d of %d leaf nets of clk, %d of the flops through %d new buffers,\
  clock gates on leaves up to %.1f ps at SS" [llength $gate_sinks] [llength $flop_sinks] [dict size $leaf_use] \
  [llength $leaves] [llength $flop_sinks] [dict size $flop_buffers] $early_latency]
foreach inst $new_insts {
  if {[is_clock_gate $inst]} {
    set gated [[$inst findITerm GCLK] getNet]
    $gated setSigType CLOCK
  }
}

# Scan
# The chains of clk are read from scan_in to scan_out, through the port buffers, the hold buffers of
# shift, the repair's inverter pairs and B0's gated scan inputs. The new flops, in eight strips from west to east and each strip ordered south to north, go in front
# of the chain flop nearest the strip, one strip a chain, behind any hold buffers that feed it.
proc next_scan_pin {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
          return $iterm
        }
        if {[regexp {^(BUF|HB|INV|AND|AO22)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "$::scan_in_port\[$index\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set si [next_scan_pin $net]
    if {$si eq ""} {
      return $flops
    }
    set flop [$si getInst]
    lappend flops $flop
    set net [[flop_output $flop] getNet]
  }
  fail_stage "chain $index does not end"
}

set clk_chains [dict get $scan_chains clk]
set chain_lengths {}
set links {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set flops [chain_flops $chain]
  lappend chain_lengths [llength $flops]
  # A flop is a place to cut only where a flop or a buffer drives its SI, not B0's gated scan inputs
  foreach flop [lrange $flops 1 end] {
    set driver [net_driver [pin_net $flop SI]]
    if {$driver ne "" && ([is_scan_flop [$driver getInst]] ||
                          [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]])} {
      lappend links [list $chain $flop]
    }
  }
}
puts "ECO: chains 0 to [expr {$clk_chains - 1}] before the change, [join $chain_lengths {, }] flops"

set flop_points {}
foreach inst $new_flops {
  lappend flop_points [list {*}[inst_centre $inst] $inst]
}
set flop_points [lsort -real -index 0 $flop_points]
set total [llength $flop_points]
set taken_chains {}
set scan_cuts {}
for {set strip 0} {$strip < $clk_chains} {incr strip} {
  set members [lsort -real -index 1 \
    [lrange $flop_points [expr {$strip * $total / $clk_chains}] [expr {($strip + 1) * $total / $clk_chains - 1}]]]
  lassign [lindex $members end] last_x last_y
  set best ""
  set best_distance -1
  foreach link $links {
    lassign $link chain to
    if {$chain in $taken_chains} {
      continue
    }
    lassign [inst_centre $to] tx ty
    set distance [expr {abs($tx - $last_x) + abs($ty - $last_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  lassign $best chain to
  lappend taken_chains $chain
  # The cut's net is the functional output of a B1 flop, so a buffer beside the cut takes the new segment
  set to_si [$to findITerm SI]
  set cut [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_cut_c0_$chain"]
  [$cut findITerm A] connect [$to_si getNet]
  set previous_net [odb::dbNet_create $block "scan_cut_c0_${chain}_net"]
  [$cut findITerm Y] connect $previous_net
  lassign [inst_centre $to] cut_x cut_y
  $cut setLocation $cut_x $cut_y
  $cut setPlacementStatus PLACED
  lappend new_insts $cut
  lappend scan_cuts $cut
  touch [$to_si getNet]
  touch $previous_net
  foreach entry $members {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous_net
    set output [flop_output $inst]
    set previous_net [$output getNet]
    touch $previous_net
  }
  $to_si disconnect
  $to_si connect $previous_net
  puts [format "ECO: chain %d takes %d flops in front of %s, %.1f um from the strip" $chain [llength $members] \
    [plain_name [$to getName]] [micron $best_distance]]
}
set chain_lengths {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend chain_lengths [llength [chain_flops $chain]]
}
puts "ECO: chains 0 to [expr {$clk_chains - 1}] after the change, [join $chain_lengths {, }] flops"
write_db $pnr_dir/6_1_wired.odb

# Setup, hold and slew on the new nets only
# B1's cells and untouched nets are held as they are, so repairs size and buffer only the counters' cells and
# nets and the tapped nets' new branches. The counters' clock gates stand beside their leaf buffers, away from
# their flops, so they take the macros' gate (ICGx4, LVT): as ICGx3 their flops came 74 ps after B1's earliest.
foreach inst $new_insts {
  if {[is_clock_gate $inst]} {
    $inst swapMaster [$db findMaster $macro_clock_gate_master]
  }
}
foreach inst $b1_insts {
  $inst setDoNotTouch 1
}
dict for {name net} $b1_nets {
  if {![dict exists $touched $name] && [$net getSigType] ni {CLOCK POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_corner_timing placed_c0
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 -fields {slew cap}
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 -fields {slew cap}
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -skip_pin_swap -skip_size_down -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  if {![dict exists $b1_status [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend movable $inst
  }
}
detailed_placement
check_placement -verbose

set added_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $b1_status [$inst getName]]} {
    incr added_cells
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
  }
}
puts "Cells: $added_cells added to B1's [llength $b1_insts], before fill"

# Fill again, and route what changed
filler_placement $filler_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  fail_stage "[llength $missing] supply pins left open, such as [lrange $missing 0 4]"
}
foreach inst $b1_insts {
  $inst setDoNotTouch 0
}
dict for {name net} $b1_nets {
  if {[$block findNet [db_name $name]] ne "NULL"} {
    $net setDoNotTouch 0
  }
}
write_db $pnr_dir/6_2_placed.odb

global_route -start_incremental
set rerouted 0
dict for {name net} $touched {
  if {[$block findNet [db_name $name]] eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "ECO: $rerouted nets routed again"
write_db $pnr_dir/6_3_global.odb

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

foreach inst $tap_inverters {
  $inst setPlacementStatus PLACED
}

# No B1 instance moved
set moved 0
foreach inst $b1_insts {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    incr moved
  }
  $inst setPlacementStatus [dict get $b1_status [$inst getName]]
}
if {$moved > 0} {
  fail_stage "$moved B1 instances were unlocked"
}

# The added cells, for the repair stage, which holds every other cell as B1's
set names [open $pnr_dir/c0_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $b1_status [$inst getName]] && [[$inst getMaster] getName] ni $filler_masters} {
    puts $names [$inst getName]
  }
}
close $names
write_db $pnr_dir/6_4_eco.odb

# Timing on extracted parasitics, for the repair stage
extract_for_corners $pnr_dir/6_4_eco.spef
report_corner_timing routed_c0
