# Free space in the placement rows, for cells placed by script

# Builds ::row_pieces (y -> spans x0 x1 orient) and ::row_taken (y -> spans
# taken by placed cells), all in database units.
proc load_row_space {} {
  set block [ord::get_db_block]
  set ::row_pieces [dict create]
  set ::row_taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set ::row_height [$site getHeight]
  set ::site_step [$site getWidth]
  set ::core_y0 [[$block getCoreArea] yMin]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
      dict lappend ::row_taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Row piece that holds the span [x0, x1) at height y and is free there, or ""
proc free_span {y x0 x1} {
  if {![dict exists $::row_pieces $y]} {
    return ""
  }
  set piece ""
  foreach candidate [dict get $::row_pieces $y] {
    if {[lindex $candidate 0] <= $x0 && $x1 <= [lindex $candidate 1]} {
      set piece [concat $y $candidate]
      break
    }
  }
  if {$piece eq "" || ![dict exists $::row_taken $y]} {
    return $piece
  }
  foreach span [dict get $::row_taken $y] {
    if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
      return ""
    }
  }
  return $piece
}

# Offsets (sites, rows) within reach of a point, nearest first
proc search_offsets {reach} {
  if {[info exists ::offsets($reach)]} {
    return $::offsets($reach)
  }
  set x_step 8
  set reach_sites [expr {[dbu $reach] / $::site_step}]
  set reach_rows [expr {[dbu $reach] / $::row_height}]
  set offsets {}
  for {set rows [expr {-$reach_rows}]} {$rows <= $reach_rows} {incr rows} {
    for {set sites [expr {-$reach_sites}]} {$sites <= $reach_sites} {incr sites $x_step} {
      set distance [expr {hypot($sites * $::site_step, $rows * $::row_height)}]
      lappend offsets [list $distance $sites $rows]
    }
  }
  set ::offsets($reach) [lsort -real -index 0 $offsets]
  return $::offsets($reach)
}

# Places a small group of cells as near as it fits to a point (microns), in
# two rows, or in a narrower stack of up to six rows where two do not fit,
# and fixes them. Returns 0 when nothing within reach is free.
proc place_cluster {insts x y {reach 12.0}} {
  foreach row_count {2 3 4 6} {
    if {[place_stack $insts $row_count $x $y $reach]} {
      return 1
    }
  }
  return 0
}

proc place_stack {insts row_count x y reach} {
  set rows [lrepeat $row_count {}]
  set row_widths [lrepeat $row_count 0]
  foreach inst [lsort -command compare_width $insts] {
    set target 0
    for {set i 1} {$i < $row_count} {incr i} {
      if {[lindex $row_widths $i] < [lindex $row_widths $target]} {
        set target $i
      }
    }
    lset rows $target [concat [lindex $rows $target] [list $inst]]
    lset row_widths $target [expr {[lindex $row_widths $target] + [[$inst getMaster] getWidth]}]
  }
  set span [tcl::mathfunc::max {*}$row_widths]
  set base_row [expr {([dbu $y] - $::core_y0) / $::row_height - $row_count / 2}]
  set base_x [expr {([dbu $x] - $span / 2) / $::site_step * $::site_step}]
  foreach offset [search_offsets $reach] {
    lassign $offset distance sites rows_up
    set row_y [expr {$::core_y0 + ($base_row + $rows_up) * $::row_height}]
    set x0 [expr {$base_x + $sites * $::site_step}]
    set pieces {}
    for {set i 0} {$i < $row_count} {incr i} {
      set piece [free_span [expr {$row_y + $i * $::row_height}] $x0 [expr {$x0 + [lindex $row_widths $i]}]]
      if {$piece eq ""} {
        break
      }
      lappend pieces $piece
    }
    if {[llength $pieces] < $row_count} {
      continue
    }
    foreach piece $pieces cells $rows {
      lassign $piece piece_y piece_x0 piece_x1 orient
      set cursor $x0
      foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $cursor $piece_y
        $inst setPlacementStatus FIRM
        set width [[$inst getMaster] getWidth]
        dict lappend ::row_taken $piece_y [list $cursor [expr {$cursor + $width}]]
        incr cursor $width
      }
    }
    return 1
  }
  return 0
}

proc compare_width {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}
