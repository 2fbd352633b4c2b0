# CRQ floorplan

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
foreach library [lsort [glob $script_dir/../lib/*.tcl]] {
  source $library
}
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)

read_libraries
read_verilog $::env(NETLIST)
link_design $design_name
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# scan twins
# Every plain flop becomes its scan twin before the core is sized, because
# utilization is taken on the scan netlist. Flops with an asynchronous
# clear have no twin and stay out of the chains.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable_net
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
    continue
  }
  if {[dict exists $scan_twins $base]} {
    set twin [$db findMaster [dict get $scan_twins $base]$flavour]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable_net
    incr swapped
  } elseif {[regexp {^DFFASR} $base]} {
    lappend kept [plain_name [$inst getName]]
  } elseif {[regexp {^(DFF|DHL|DLL)} $base]} {
    fail_stage "flop [plain_name [$inst getName]] ($master_name) has no scan twin"
  }
}
puts "Scan: $swapped flops swapped for scan twins, [llength $kept] with asynchronous clear kept"
foreach name $kept {
  puts "  kept $name"
}

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [micron [$site getWidth]]
set row_height [micron [$site getHeight]]

set m $core_margin
if {[info exists die_slot]} {
  # Whole rows up to the slot's height, and the width nearest the ratio that the slot allows
  lassign $die_slot slot_width slot_height
  set die_height [expr {floor($slot_height / $row_height + 1e-6) * $row_height}]
  set die_width [expr {round($die_aspect_ratio * $die_height / $site_width) * $site_width}]
  set die_width [expr {min($die_width, floor($slot_width / $site_width + 1e-6) * $site_width)}]
  set core_height [expr {$die_height - 2.0 * $m}]
  set core_width [expr {$die_width - 2.0 * $m}]
} else {
  # Core area from utilization, die 1.3 times as wide as tall around it
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set a $die_aspect_ratio
  set core_height [expr {(-2.0 * $m * ($a - 1.0) + sqrt(pow(2.0 * $m * ($a - 1.0), 2) + 4.0 * $a * $core_area)) / (2.0 * $a)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2.0 * $m}]
  set core_width [expr {round(($a * $die_height - 2.0 * $m) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2.0 * $m}]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Outline: die %.3f x %.3f um (ratio %.3f), core %.3f x %.3f um at (%.3f %.3f)" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_x0 $core_y0]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# keep-out
set keep_x [expr {$core_x0 + $core_width * [lindex $keep_out_centre 0]}]
set keep_y [expr {$core_y0 + $core_height * [lindex $keep_out_centre 1]}]
set keep_x0 [micron [dbu [expr {$keep_x - $keep_out_size / 2.0}]]]
set keep_y0 [micron [dbu [expr {$keep_y - $keep_out_size / 2.0}]]]
set keep_x1 [expr {$keep_x0 + $keep_out_size}]
set keep_y1 [expr {$keep_y0 + $keep_out_size}]
odb::dbBlockage_create $block [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]
foreach layer_name $keep_out_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]
}
puts [format "Keep-out: %.3f %.3f %.3f %.3f um, placement and %s blocked" $keep_x0 $keep_y0 $keep_x1 $keep_y1 $keep_out_layers]

# A layout may keep global placement off a ring round the keep-out, because the gcells that the keep-out
# half covers lose their lower tracks and cells packed against it overflow them
if {[info exists keep_out_soft_ring]} {
  set r $keep_out_soft_ring
  foreach {x0 y0 x1 y1} [list \
      [expr {$keep_x0 - $r}] [expr {$keep_y0 - $r}] [expr {$keep_x1 + $r}] $keep_y0 \
      [expr {$keep_x0 - $r}] $keep_y1 [expr {$keep_x1 + $r}] [expr {$keep_y1 + $r}] \
      [expr {$keep_x0 - $r}] $keep_y0 $keep_x0 $keep_y1 \
      $keep_x1 $keep_y0 [expr {$keep_x1 + $r}] $keep_y1] {
    set ring [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $ring setSoft
  }
  puts [format "Keep-out: soft placement ring of %.2f um round it" $r]
}

# Rows are split around the keep-out, so that neither cells nor the
# followpin rails enter it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $keep_y0] || [$box yMin] >= [dbu $keep_y1]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set west_sites [expr {([dbu $keep_x0] - $origin_x) / $spacing}]
  set east_first [expr {([dbu $keep_x1] - $origin_x + $spacing - 1) / $spacing}]
  set east_sites [expr {[$row getSiteCount] - $east_first}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient $direction $west_sites $spacing
  odb::dbRow_create $block ${name}_east $row_site [expr {$origin_x + $east_first * $spacing}] $origin_y \
    $orient $direction $east_sites $spacing
}

# macro rows
# Facing pairs, MY then R0, share one pin channel. Each row of the layout's
# settings fills the stretch between its ends, which are core edges or the
# keep-out's sides at its clearance.
set banks [find_indexed_insts $macro_masters $state_bank_pattern]
set bitmaps [find_indexed_insts $macro_masters $bitmap_pattern]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
puts "Macros: [dict size $banks] state banks and [dict size $bitmaps] bitmaps of $macro_masters, $macro_count macros in all"

# Each kind is indexed from 0 without a gap, and there is no other macro
foreach {kind insts} [list "state banks" $banks bitmaps $bitmaps] {
  set index 0
  foreach key [dict keys $insts] {
    if {$key != $index} {
      fail_stage "macros: $kind numbered [dict keys $insts]"
    }
    incr index
  }
}
if {[dict size $bitmaps] != 8 || [dict size $banks] + [dict size $bitmaps] != $macro_count} {
  fail_stage "macros: found [dict size $banks] state banks and [dict size $bitmaps] bitmaps of $macro_count macros"
}
set bank_insts [dict values $banks]
set bitmap_insts [dict values $bitmaps]

# The macros are 8.36 um wide, not a whole number of sites, so each one
# takes a slot rounded up to the site grid. Rows of macros of two heights
# keep one width.
set macro_widths {}
foreach master_name $macro_masters {
  set master [$db findMaster $master_name]
  dict set macro_widths [expr {ceil([micron [$master getWidth]] / $site_width - 1e-6) * $site_width}] $master_name
}
if {[dict size $macro_widths] != 1} {
  fail_stage "macros: $macro_masters differ in width"
}
set macro_width [lindex [dict keys $macro_widths] 0]
set g $macro_back_gap

# Macro rows start on a 2.16 um grid, the least common multiple of the row
# height and the M4 track pitch, so that every pin lands on a track. North
# macros align their tops to the core edge, south ones their bottoms.
set macro_y_step 2.16
set south_y $core_y0

proc channel_fit {room pairs back_gaps} {
  set width [expr {($room - 2 * $pairs * $::macro_width - $back_gaps * $::macro_back_gap) / $pairs}]
  set width [expr {min($::macro_channel_width, $width)}]
  return [expr {floor($width / $::site_width + 1e-6) * $::site_width}]
}

proc place_pairs {insts x y channel gaps} {
  set index 0
  foreach inst $insts {
    if {$index % 2 == 0} {
      set orient MY
    } else {
      set orient R0
    }
    if {$y eq "north"} {
      set height [micron [[$inst getMaster] getHeight]]
      set inst_y [expr {floor(($::core_y1 - $height) / $::macro_y_step) * $::macro_y_step}]
    } else {
      set inst_y $y
    }
    place_macro -macro_name [$inst getName] -location [list $x $inst_y] -orientation $orient
    $inst setPlacementStatus FIRM
    if {$index % 2 == 0} {
      set x [expr {$x + $::macro_width + $channel}]
    } else {
      set x [expr {$x + $::macro_width + [lindex $gaps [expr {$index / 2}]]}]
    }
    incr index
  }
}

set row_insts [dict create north {} south {}]
set placed_macros {}
foreach {side west_end east_end align macros gap_after gap_min} $macro_rows {
  set insts {}
  foreach {kind first last} $macros {
    switch $kind {
      bank   { set insts [concat $insts [lrange $bank_insts $first $last]] }
      bitmap { set insts [concat $insts [lrange $bitmap_insts $first $last]] }
      default { fail_stage "macro rows: unknown kind $kind" }
    }
  }
  if {[llength $insts] % 2 != 0} {
    fail_stage "macro rows: $side row of [llength $insts] macros, not pairs"
  }
  set pairs [expr {[llength $insts] / 2}]
  if {$west_end eq "core"} {
    set room_x0 $core_x0
  } else {
    set room_x0 [expr {$keep_x1 + $keep_out_clearance}]
  }
  if {$east_end eq "core"} {
    set room_x1 $core_x1
  } else {
    set room_x1 [expr {$keep_x0 - $keep_out_clearance}]
  }
  set room [expr {$room_x1 - $room_x0}]

  # An open pin gap takes the place of one back gap and the row's spare width
  set gaps {}
  if {$gap_after >= 0} {
    set channel [channel_fit [expr {$room - $gap_min}] $pairs [expr {$pairs - 2}]]
    set gap [expr {$room - 2 * $pairs * $macro_width - $pairs * $channel - ($pairs - 2) * $g}]
    set gap [expr {floor($gap / $site_width + 1e-6) * $site_width}]
  } else {
    set channel [channel_fit $room $pairs [expr {$pairs - 1}]]
  }
  for {set pair 0} {$pair < $pairs} {incr pair} {
    if {$pair == $pairs - 1} {
      lappend gaps 0
    } elseif {$pair == $gap_after} {
      lappend gaps $gap
    } else {
      lappend gaps $g
    }
  }
  set span [expr {2 * $pairs * $macro_width + $pairs * $channel}]
  foreach width $gaps {
    set span [expr {$span + $width}]
  }
  if {$align eq "west"} {
    set x $room_x0
  } else {
    set x [expr {$core_x0 + ceil(($room_x1 - $span - $core_x0) / $site_width - 1e-6) * $site_width}]
  }
  if {$side eq "north"} {
    set y north
  } else {
    set y $south_y
  }
  place_pairs $insts $x $y $channel $gaps
  dict lappend row_insts $side {*}$insts
  set placed_macros [concat $placed_macros $insts]
}
if {[llength $placed_macros] != $macro_count || [llength [lsort -unique $placed_macros]] != $macro_count} {
  fail_stage "macro rows: [llength [lsort -unique $placed_macros]] of $macro_count macros placed once"
}
set north_row [dict get $row_insts north]
set south_rows [dict get $row_insts south]

# Channels, gaps and keep-out clearance, measured on the placed macros
set faults [macro_placement_faults $macro_masters]
set rows [dict create north {} south {}]
foreach inst $placed_macros {
  lassign [inst_box $inst] x0 y0 x1 y1
  set side [expr {$y0 > $core_y0 + $core_height / 2 ? "north" : "south"}]
  dict lappend rows $side [list $x0 $x1 [$inst getOrient] [plain_name [$inst getName]] $y0 $y1]
}
set clearance 1e9
dict for {side macros} $rows {
  set macros [lsort -real -index 0 $macros]
  set previous ""
  foreach macro $macros {
    lassign $macro x0 x1 orient name y0 y1
    set dx [expr {max(0.0, $keep_x0 - $x1, $x0 - $keep_x1)}]
    set dy [expr {max(0.0, $keep_y0 - $y1, $y0 - $keep_y1)}]
    set clearance [expr {min($clearance, hypot($dx, $dy))}]
    if {$previous ne ""} {
      lassign $previous px0 px1 porient pname
      set width [expr {$x0 - $px1}]
      if {$porient eq "MY" && $orient eq "R0"} {
        puts [format "Macros: %s channel %.3f um between %s and %s" $side $width $pname $name]
        if {$width < $macro_channel_min} {
          lappend faults [format "channel of %.3f um between %s and %s" $width $pname $name]
        }
      } else {
        puts [format "Macros: %s gap %.3f um between %s and %s" $side $width $pname $name]
      }
    }
    set previous $macro
  }
}
puts [format "Macros: keep-out clearance %.3f um" $clearance]
if {$clearance < $keep_out_clearance} {
  lappend faults [format "keep-out clearance %.3f um below %.1f" $clearance $keep_out_clearance]
}
foreach inst $placed_macros {
  lassign [inst_box $inst] x0 y0 x1 y1
  puts [format "Macro %-36s %-2s %8.3f %8.3f %8.3f %8.3f" [plain_name [$inst getName]] [$inst getOrient] $x0 $y0 $x1 $y1]
}
foreach fault $faults {
  puts "Macro fault: $fault"
}
if {[llength $faults] > 0} {
  fail_stage "macro placement"
}

# pins
set south_top 0.0
set north_bottom 1e9
foreach inst $north_row {
  set north_bottom [expr {min($north_bottom, [lindex [inst_box $inst] 1])}]
}
foreach inst $south_rows {
  set south_top [expr {max($south_top, [lindex [inst_box $inst] 3])}]
}
set band_centre [expr {($south_top + $north_bottom) / 2.0}]
set band_span [expr {$north_bottom - $south_top - 2.0 * $macro_halo}]

# Widest stretch of an edge that a macro row leaves free
proc free_stretch {insts} {
  set edges [list [list $::core_x0 $::core_x0]]
  foreach inst $insts {
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend edges [list $x0 $x1]
  }
  lappend edges [list $::core_x1 $::core_x1]
  set edges [lsort -real -index 0 $edges]
  set best {0 0}
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set from [lindex $edges [expr {$i - 1}] 1]
    set to [lindex $edges $i 0]
    if {$to - $from > [lindex $best 1] - [lindex $best 0]} {
      set best [list $from $to]
    }
  }
  return $best
}

foreach {edge layer patterns} $pin_groups {
  set stretch [dict get $pin_stretches $edge]
  switch [lindex $stretch 0] {
    band {
      place_edge_pins $edge $layer $patterns $band_centre $band_span
    }
    free {
      if {$edge eq "north"} {
        lassign [free_stretch $north_row] from to
      } else {
        lassign [free_stretch $south_rows] from to
      }
      place_edge_pins $edge $layer $patterns [expr {($from + $to) / 2.0}] [expr {$to - $from - 2.0 * $macro_halo}]
    }
    over {
      lassign $stretch kind fraction span
      place_edge_pins $edge $layer $patterns [expr {$core_x0 + $fraction * $core_width}] $span
    }
    default {
      fail_stage "pins: unknown stretch $stretch on the $edge edge"
    }
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  fail_stage "pins: no place for $unplaced"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
foreach {layer width pitch offset spacing} $grid_straps {
  if {$spacing eq "-"} {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
  } else {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing
  }
}
set previous M2
foreach {layer width pitch offset spacing} $grid_straps {
  set connect_options {}
  if {[dict exists $grid_cut_pitch $previous]} {
    lappend connect_options -cut_pitch [dict get $grid_cut_pitch $previous]
  }
  if {[dict exists $grid_cut_array $previous]} {
    lassign [dict get $grid_cut_array $previous] rows columns
    lappend connect_options -max_rows $rows -max_columns $columns
  }
  add_pdn_connect -grid core -layers [list $previous $layer] {*}$connect_options
  set previous $layer
}
add_pdn_connect -grid core -layers {M1 M2}

lassign $grid_macro_strap layer width pitch offset
# The macro grid's halo is half the rows' halo, so that the core straps
# still reach the last rail beside each macro.
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers [list M4 $layer]
add_pdn_connect -grid macros -layers [list $layer M6]
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  fail_stage "supply pins left open: [lrange $missing 0 9]"
}

# Nothing of the grid may reach into the keep-out below M5
set intrusions 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set low_layer [lindex [shape_layers $wire] 0]
      if {$low_layer ni $keep_out_layers} {
        continue
      }
      if {[$wire xMin] < [dbu $keep_x1] && [$wire xMax] > [dbu $keep_x0] &&
          [$wire yMin] < [dbu $keep_y1] && [$wire yMax] > [dbu $keep_y0]} {
        incr intrusions
      }
    }
  }
}
if {$intrusions > 0} {
  fail_stage "$intrusions supply shapes below M5 in the keep-out"
}

# Feed points: the M9 straps where they cross the north and south core edges
# Each M9 pin keeps only a square at each end of its strap, so the abstract shows the chip where it may connect,
# the same points that sign-off feeds.
set feed_file [open $pnr_dir/feed_points.tsv w]
puts $feed_file "net\tlayer\tx_um\ty_um\tedge"
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail_stage "supply pin of $net_name on [[$box getTechLayer] getName]"
        }
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    foreach strap [lsort -integer -index 0 $straps] {
      lassign $strap x0 y0 x1 y1
      set width [expr {$x1 - $x0}]
      foreach {edge low high} [list south $y0 [expr {$y0 + $width}] north [expr {$y1 - $width}] $y1] {
        set feed [odb::dbBPin_create $bterm]
        odb::dbBox_create $feed $m9 $x0 $low $x1 $high
        $feed setPlacementStatus FIRM
        set x [micron [expr {($x0 + $x1) / 2}]]
        set y [micron [expr {($low + $high) / 2}]]
        puts $feed_file [format "%s\tM9\t%.3f\t%.3f\t%s" $net_name $x $y $edge]
      }
    }
    puts "Feed points: [llength $straps] M9 straps of $net_name, fed at both ends"
  }
}
close $feed_file

write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
