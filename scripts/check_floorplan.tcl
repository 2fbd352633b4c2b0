# Holds the placed CRQ block and the flow's settings to the floorplan and scan targets

set passed 0
set failed 0

proc pass {item detail} {
  incr ::passed
  puts "PASS $item: $detail"
}

proc fail {item detail} {
  incr ::failed
  puts "FAIL $item: $detail"
}

proc finish {} {
  puts "check_floorplan: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

proc judge {item faults detail} {
  if {[llength $faults] == 0} {
    pass $item $detail
  } else {
    fail $item "[llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {dbbox} {
  return [list [micron [$dbbox xMin]] [micron [$dbbox yMin]] [micron [$dbbox xMax]] [micron [$dbbox yMax]]]
}

# Any error below is a failed check, never a pass
if {[catch {

foreach name {CHECK_SETTINGS CHECK_TARGETS CHECK_PLACED_DEF CHECK_FLOORPLAN_DEF PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {CHECK_SETTINGS CHECK_TARGETS CHECK_PLACED_DEF CHECK_FLOORPLAN_DEF} {
  if {![file readable $::env($name)]} {
    error "cannot read $::env($name)"
  }
}
set script_dir [file dirname [file normalize [info script]]]
foreach library [lsort [glob $script_dir/../flow/lib/*.tcl]] {
  source $library
}
source $::env(CHECK_SETTINGS)
source $::env(CHECK_TARGETS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# settings
set faults {}
if {[info exists target_die_slot]} {
  if {![info exists die_slot] || $die_slot ne $target_die_slot} {
    lappend faults "die slot is [expr {[info exists die_slot] ? $die_slot : {not set}}]"
  }
} elseif {![info exists core_utilization] || abs($core_utilization - $target_utilization) > 1e-6} {
  lappend faults "core_utilization is [expr {[info exists core_utilization] ? $core_utilization : {not set}}]"
}
if {abs($die_aspect_ratio - $target_aspect_ratio) > 1e-6} {
  lappend faults "die_aspect_ratio is $die_aspect_ratio"
}
if {abs($keep_out_size - $target_keep_out_size) > 1e-6 || $keep_out_layers ne $target_keep_out_layers} {
  lappend faults "keep-out of $keep_out_size um on $keep_out_layers"
}
if {$keep_out_clearance < $target_clearance || $macro_channel_min < $target_channel_min} {
  lappend faults "clearance $keep_out_clearance um, channels from $macro_channel_min um"
}
if {$signal_layers ne $target_signal_layers} {
  lappend faults "signal layers $signal_layers"
}
if {$scan_chains ne $target_chains} {
  lappend faults "scan chains $scan_chains"
}
if {$spare_reach > $target_spare_reach || $spare_share_min < $target_spare_share} {
  lappend faults "spares within $spare_reach um, share from $spare_share_min"
}
judge settings $faults "utilization, outline, keep-out, layers $signal_layers, chains and spares as targeted"

# utilization at the floorplan, from that stage's components
set area 0.0
set in_components 0
set tap_master_name $tap_master
set file [open $::env(CHECK_FLOORPLAN_DEF)]
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    if {$master_name eq $tap_master_name} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "floorplan component of unknown master $master_name"
    }
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
}
close $file
set utilization [expr {$area / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
  pass utilization [format "%.2f%% at the floorplan" [expr {100 * $utilization}]]
} else {
  fail utilization [format "%.2f%% at the floorplan, target %.0f%% +- %.0f" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# outline
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set outline_faults {}
if {abs($ratio - $target_aspect_ratio) > $aspect_tolerance} {
  lappend outline_faults [format "ratio %.3f, target %.2f" $ratio $target_aspect_ratio]
}
if {[info exists target_die_slot]} {
  lassign $target_die_slot slot_width slot_height
  if {$die_width > $slot_width + 1e-6 || $die_height > $slot_height + 1e-6} {
    lappend outline_faults [format "larger than the slot of %.3f x %.3f um" $slot_width $slot_height]
  }
  if {$die_width * $die_height < $target_die_area_min} {
    lappend outline_faults [format "area %.1f um2 below %.1f" [expr {$die_width * $die_height}] $target_die_area_min]
  }
}
if {[llength $outline_faults] == 0} {
  pass outline [format "die %.3f x %.3f um, ratio %.3f, %.1f um2" $die_width $die_height $ratio \
    [expr {$die_width * $die_height}]]
} else {
  fail outline [format "die %.3f x %.3f um: %s" $die_width $die_height [join $outline_faults {; }]]
}

# keep-out position and size
set keep_out ""
set expected_x [expr {$core_x0 + $core_width * [lindex $target_keep_out_centre 0]}]
set expected_y [expr {$core_y0 + $core_height * [lindex $target_keep_out_centre 1]}]
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  lassign $box x0 y0 x1 y1
  if {abs($x1 - $x0 - $target_keep_out_size) < 0.01 && abs($y1 - $y0 - $target_keep_out_size) < 0.01} {
    set keep_out $box
  }
}
if {$keep_out eq ""} {
  fail keep-out "no placement blockage of $target_keep_out_size x $target_keep_out_size um"
  set keep_out [list [expr {$expected_x - 12}] [expr {$expected_y - 12}] [expr {$expected_x + 12}] [expr {$expected_y + 12}]]
} else {
  lassign $keep_out x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  if {hypot($centre_x - $expected_x, $centre_y - $expected_y) <= $keep_out_position_tolerance} {
    pass keep-out [format "%.3f %.3f %.3f %.3f um" {*}$keep_out]
  } else {
    fail keep-out [format "centred at %.3f %.3f, target %.3f %.3f" $centre_x $centre_y $expected_x $expected_y]
  }
}

# keep-out routing blockages and emptiness
set faults {}
foreach layer_name $target_keep_out_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
      lassign [box_of $box] x0 y0 x1 y1
      lassign $keep_out k0 k1 k2 k3
      if {$x0 <= $k0 + 0.001 && $y0 <= $k1 + 0.001 && $x1 >= $k2 - 0.001 && $y1 >= $k3 - 0.001} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    lappend faults "no routing blockage on $layer_name"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $keep_out]} {
    lappend faults "cell [plain_name [$inst getName]]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set hit 0
      foreach layer [shape_layers $shape] {
        if {$layer in $target_keep_out_layers} {
          set hit 1
        }
      }
      if {$hit && [overlaps [box_of $shape] $keep_out]} {
        lappend faults "[$net getName] shape on [shape_layers $shape]"
      }
    }
  }
  # A wire may cross the keep-out with both ends outside, so each segment between two points is tested.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$opcode ni $points} {
        set last {}
        continue
      }
      lassign [$decoder getPoint] x y
      set point [list [micron $x] [micron $y]]
      if {$last eq {}} {
        set last $point
      }
      if {$layer ne "NULL" && [$layer getName] in $target_keep_out_layers} {
        lassign $last x0 y0
        lassign $point x1 y1
        set segment [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        if {[overlaps $segment $keep_out]} {
          lappend faults "[$net getName] wire on [$layer getName]"
        }
      }
      set last $point
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $target_keep_out_layers && [overlaps [box_of $box] $keep_out]} {
        lappend faults "pin [$bterm getName]"
      }
    }
  }
}
judge keep-out-empty $faults "blocked on $target_keep_out_layers, no cell or shape below M5 inside"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults [macro_placement_faults $macro_masters]
if {[llength $macros] != $target_macro_count} {
  lappend faults "[llength $macros] macros, not $target_macro_count"
}
if {[info exists target_macro_masters]} {
  foreach {master_name count} $target_macro_masters {
    set found 0
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master_name} {
        incr found
      }
    }
    if {$found != $count} {
      lappend faults "$found of $master_name, not $count"
    }
  }
}
judge macro-placement $faults "[llength $macros] macros fixed on the grid, pins on track, no overlap"

set faults {}
set clearance 1e9
set channels {}
set rows [dict create north {} south {}]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set side [expr {$y0 > $core_y0 + $core_height / 2 ? "north" : "south"}]
  dict lappend rows $side [list $x0 $x1 [$inst getOrient] [plain_name [$inst getName]]]
  lassign $keep_out k0 k1 k2 k3
  set dx [expr {max(0.0, $k0 - $x1, $x0 - $k2)}]
  set dy [expr {max(0.0, $k1 - $y1, $y0 - $k3)}]
  set clearance [expr {min($clearance, hypot($dx, $dy))}]
}
set orient_faults {}
dict for {side row} $rows {
  set row [lsort -real -index 0 $row]
  for {set i 0} {$i < [llength $row]} {incr i} {
    lassign [lindex $row $i] x0 x1 orient name
    set expected [expr {$i % 2 == 0 ? "MY" : "R0"}]
    if {$orient ne $expected} {
      lappend orient_faults "$name is $orient in place $i of the $side row"
    }
    if {$i % 2 == 1} {
      set width [expr {$x0 - [lindex $row [expr {$i - 1}] 1]}]
      lappend channels [format %.2f $width]
      if {$width < $target_channel_min} {
        lappend faults [format "channel of %.3f um before %s" $width $name]
      }
    }
  }
}
if {$clearance < $target_clearance} {
  lappend faults [format "keep-out clearance %.3f um" $clearance]
}
judge macro-clearance $faults [format "keep-out clearance %.3f um, channels %s um" $clearance [lsort -unique $channels]]
judge macro-orientation $orient_faults "facing pairs, MY then R0, in both rows"

# pin sides
set faults {}
set counts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {pattern edge layer} $target_pin_edges {
    if {[string match $pattern $name]} {
      set rule [list $edge $layer]
      break
    }
  }
  if {$rule eq ""} {
    lappend faults "$name belongs to no group"
    continue
  }
  lassign $rule edge layer
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend faults "$name is not placed"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    lassign [box_of $box] x0 y0 x1 y1
    switch $edge {
      west  { set on_edge [expr {abs($x0 - $die_x0) < 0.001}] }
      east  { set on_edge [expr {abs($x1 - $die_x1) < 0.001}] }
      north { set on_edge [expr {abs($y1 - $die_y1) < 0.001}] }
      south { set on_edge [expr {abs($y0 - $die_y0) < 0.001}] }
    }
    set pin_layer [[$box getTechLayer] getName]
    if {!$on_edge || $pin_layer ne $layer} {
      lappend faults "$name on $pin_layer off the $edge edge"
    }
  }
  dict incr counts $edge
}
judge pin-sides $faults "ports per edge: $counts"

# spares
set modules [dict create]
set spare_cells 0
set instance_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master getName] eq $tap_master} {
    continue
  }
  incr instance_count
  if {[regexp $spare_pattern [plain_name [$inst getName]] -> index]} {
    dict lappend modules $index $inst
    if {![string match TIE* [$master getName]]} {
      incr spare_cells
    }
  }
}
if {$instance_count == 0} {
  error "no cells in the placed design"
}
set share [expr {double($spare_cells) / $instance_count}]
if {[dict size $modules] > 0 && $share >= $target_spare_share} {
  pass spare-share [format "%d modules, %d spare gates and flops of %d cells (%.2f%%)" \
    [dict size $modules] $spare_cells $instance_count [expr {100 * $share}]]
} else {
  fail spare-share [format "%d modules, %d spare gates and flops of %d cells (%.2f%%)" \
    [dict size $modules] $spare_cells $instance_count [expr {100 * $share}]]
}

# Distance from each logic cell to the nearest cell of a spare module.
# Buckets are as wide as the reach, and a module sits in every bucket that
# its outline touches, so all modules within reach of a cell are found in
# the cell's bucket and the eight around it. The outline gives a lower
# bound, and only modules whose outline is nearer than the best so far are
# measured cell by cell.
set bucket $target_spare_reach
dict for {index cells} $modules {
  set boxes {}
  foreach inst $cells {
    lappend boxes [box_of [$inst getBBox]]
  }
  set outline [lindex $boxes 0]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set outline [list [expr {min([lindex $outline 0], $x0)}] [expr {min([lindex $outline 1], $y0)}] \
      [expr {max([lindex $outline 2], $x1)}] [expr {max([lindex $outline 3], $y1)}]]
  }
  set module_cells($index) $boxes
  lassign $outline x0 y0 x1 y1
  for {set i [expr {int($x0 / $bucket)}]} {$i <= int($x1 / $bucket)} {incr i} {
    for {set j [expr {int($y0 / $bucket)}]} {$j <= int($y1 / $bucket)} {incr j} {
      lappend buckets($i,$j) [list $index $outline]
    }
  }
}
set faults {}
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master
      || [regexp $spare_pattern [plain_name [$inst getName]]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [units_per_micron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [units_per_micron]}]
  set bx [expr {int($x / $bucket)}]
  set by [expr {int($y / $bucket)}]
  set candidates {}
  foreach i [list [expr {$bx - 1}] $bx [expr {$bx + 1}]] {
    foreach j [list [expr {$by - 1}] $by [expr {$by + 1}]] {
      if {![info exists buckets($i,$j)]} {
        continue
      }
      foreach entry $buckets($i,$j) {
        lassign [lindex $entry 1] x0 y0 x1 y1
        lappend candidates [list [expr {hypot(max(0.0, $x0 - $x, $x - $x1), max(0.0, $y0 - $y, $y - $y1))}] \
          [lindex $entry 0]]
      }
    }
  }
  set nearest 1e9
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate bound index
    if {$bound >= $nearest} {
      break
    }
    foreach cell $module_cells($index) {
      lassign $cell x0 y0 x1 y1
      set distance [expr {hypot(max(0.0, $x0 - $x, $x - $x1), max(0.0, $y0 - $y, $y - $y1))}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest > $target_spare_reach} {
    lappend faults [format "%s at %.1f %.1f" [plain_name [$inst getName]] $x $y]
  } elseif {$nearest > $worst} {
    set worst $nearest
  }
}
judge spare-distance $faults [format "farthest logic cell %.1f um from a spare cell" $worst]

# spare flops' clocks
set faults {}
set spare_flops 0
dict for {index cells} $modules {
  foreach inst $cells {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    incr spare_flops
    if {[clock_net_is_gated $clock]} {
      lappend faults "[plain_name [$inst getName]] on a gated clock"
    } elseif {[source_port_of $clock] eq ""} {
      lappend faults "[plain_name [$inst getName]] has no clock"
    }
  }
}
if {$spare_flops == 0} {
  lappend faults "no spare flops"
}
judge spare-clocks $faults "$spare_flops spare flops on ungated clock nets"

# scan chains, traced from each scan input to its scan output

# Level of a net while scan_en is high: 1, 0, or "" when it does not follow
# from scan_en or a tie cell through buffers, inverters and OR gates
proc shift_level {net {depth 0}} {
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $::scan_enable_port} {
      return 1
    }
  }
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
      break
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getMaster] getName]
  set levels [dict create]
  if {[regexp {^(BUF|HB|INV|OR|AO22)} $master]} {
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set levels [[$iterm getMTerm] getName] [shift_level [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  switch -glob $master {
    TIELO* { return 0 }
    TIEHI* { return 1 }
    BUF* - HB* {
      return [expr {[dict exists $levels A] ? [dict get $levels A] : ""}]
    }
    INV* {
      set level [expr {[dict exists $levels A] ? [dict get $levels A] : ""}]
      return [expr {$level eq "" ? "" : 1 - $level}]
    }
    OR* {
      return [expr {1 in [dict values $levels] ? 1 : ""}]
    }
    AO22* {
      foreach {first second} {A1 A2 B1 B2} {
        if {[dict exists $levels $first] && [dict exists $levels $second]
            && [dict get $levels $first] eq 1 && [dict get $levels $second] eq 1} {
          return 1
        }
      }
    }
  }
  return ""
}

# A change may put a gate in front of a scan input that passes the chain
# while scan_en is high: an AND2 with scan_en, or an AO22 whose other product
# is low in shift
proc passes_in_shift {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match AND2* $master]} {
    set products [list [list A B]]
  } elseif {[string match AO22* $master]} {
    set products [list [list A1 A2] [list B1 B2]]
  } else {
    return 0
  }
  set passed 0
  foreach product $products {
    set index [lsearch -exact $product $pin]
    if {$index < 0} {
      set levels {}
      foreach other $product {
        set other_term [$inst findITerm $other]
        lappend levels [expr {$other_term eq "NULL" ? "" : [shift_level [$other_term getNet]]}]
      }
      if {0 ni $levels} {
        return 0
      }
      continue
    }
    set partner [$inst findITerm [lindex $product [expr {1 - $index}]]]
    if {$partner eq "NULL" || [shift_level [$partner getNet]] ne 1} {
      return 0
    }
    set passed 1
  }
  return $passed
}

# From a net, the next flop's SI pin or the scan output, looking through
# buffers and inverters that repair may have put on the way, and through
# gates that pass the chain in shift
proc next_in_chain {net port_name} {
  set level [list $net]
  for {set depth 0} {$depth < 8 && [llength $level] > 0} {incr depth} {
    set found {}
    set next_level {}
    foreach candidate $level {
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getName] eq $port_name} {
          return [list port $bterm]
        }
      }
      foreach iterm [$candidate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found $iterm
        } elseif {![$iterm isOutputSignal] && ($pin eq "A" || [passes_in_shift $iterm])} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next_level [$out getNet]
            }
          }
        }
      }
    }
    if {[llength $found] == 1} {
      return [list flop [[lindex $found 0] getInst]]
    }
    if {[llength $found] > 1} {
      return [list fork [llength $found]]
    }
    set level $next_level
  }
  return [list lost {}]
}

set first_stages [sync_first_stages]
set chained [dict create]
set chain_counts [dict create]
set faults {}
set chain_summary {}
set instance_total [llength [$block getInsts]]
foreach bterm [$block getBTerms] {
  if {![regexp "^$scan_in_port\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> chain]} {
    continue
  }
  set port_name "$scan_out_port\[$chain\]"
  set net [$bterm getNet]
  set length 0
  set clock ""
  set last ""
  set end "open"
  while {$net ne "NULL" && $length <= $instance_total} {
    lassign [next_in_chain $net $port_name] kind item
    if {$kind ne "flop"} {
      set end $kind
      break
    }
    if {[dict exists $chained $item]} {
      set end "loop"
      break
    }
    dict set chained $item $chain
    incr length
    set last $item
    set port [source_port_of [$item findITerm CLK]]
    if {$clock eq ""} {
      set clock $port
    } elseif {$port ne $clock} {
      lappend faults "chain $chain mixes $clock and $port at [plain_name [$item getName]]"
    }
    set net [[flop_output $item] getNet]
  }
  if {$end ne "port"} {
    lappend faults "chain $chain from $scan_in_port\[$chain\] ends ($end) after $length flops, short of $port_name"
    continue
  }
  if {$length == 0} {
    lappend faults "chain $chain holds no flop"
    continue
  }
  if {[lsearch -exact $first_stages $last] >= 0} {
    lappend faults "chain $chain ends on the synchronizer stage [plain_name [$last getName]]"
  }
  dict lappend chain_counts $clock $length
  lappend chain_summary "$chain:$clock:$length"
}
set expected_total 0
foreach {clock count} $target_chains {
  incr expected_total $count
  set lengths {}
  if {[dict exists $chain_counts $clock]} {
    set lengths [dict get $chain_counts $clock]
  }
  if {[llength $lengths] != $count} {
    lappend faults "[llength $lengths] chains on $clock, not $count"
    continue
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > max(2, 0.02 * $longest)} {
    lappend faults "chains on $clock range from $shortest to $longest flops"
  }
}
if {[llength $chain_summary] != $expected_total} {
  lappend faults "[llength $chain_summary] chains traced, not $expected_total"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  incr scan_flops
  if {![dict exists $chained $inst]} {
    lappend faults "[plain_name [$inst getName]] is in no chain"
  }
  set enable [$inst findITerm SE]
  if {[source_port_of $enable] ne $scan_enable_port && [shift_level [$enable getNet]] ne 1} {
    lappend faults "[plain_name [$inst getName]] has SE off $scan_enable_port"
  }
}
set clock_gates 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    incr clock_gates
    set enable [$inst findITerm SE]
    if {[source_port_of $enable] ne $scan_enable_port && [shift_level [$enable getNet]] ne 1} {
      lappend faults "clock gate [plain_name [$inst getName]] has SE off $scan_enable_port"
    }
  }
}
judge scan-chains $faults "$scan_flops flops in chains [join $chain_summary { }], $clock_gates clock gates enabled by $scan_enable_port"

# signal routing layers
lassign [split $target_signal_layers -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # A via down to a cell pin starts on M1 and is allowed. A wire is two points in a row on one layer, and a
  # patch is a rectangle.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set points 0
      continue
    }
    if {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set points 1
      continue
    }
    set shape 0
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      incr points
      set shape [expr {$points >= 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set shape 1
    }
    if {$shape && $layer ne "NULL" && [$layer getRoutingLevel] > 0
        && ([$layer getRoutingLevel] < $lowest_level || [$layer getRoutingLevel] > $highest_level)} {
      lappend faults "[$net getName] on [$layer getName]"
      break
    }
  }
}
judge routing-layers $faults "signals kept to $target_signal_layers"

} message]} {
  fail check "stopped: $message"
}
finish
