# Port placement along one edge

# Ports that match the patterns, in pattern order and by bit within a bus
proc ports_in_group {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    set expression "^[string map {\[ \\[ \] \\] * .* . \\.} $pattern]\$"
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[regexp $expression $name]} {
        if {![regexp {\[([0-9]+)\]$} $name -> bit]} {
          set bit 0
        }
        lappend matched [list $bit $name]
      }
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Track positions across the edge: y for west and east, x for north and south
proc track_pattern {layer_name edge} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [micron $origin] [micron $step]]
}

# Puts the ports of one group side by side on an edge, centred on a point
# of that edge and spread over at most the given span.
proc place_edge_pins {edge layer patterns centre span} {
  set names [ports_in_group $patterns]
  set count [llength $names]
  if {$count == 0} {
    error "pins: no port matches $patterns"
  }
  lassign [track_pattern $layer $edge] origin step
  set pitch [expr {min($::pin_pitch_max, $span / $count)}]
  set pitch [expr {floor($pitch / $step) * $step}]
  if {$pitch < $step} {
    error "pins: $count ports do not fit in $span um of the $edge edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set half [expr {$::pin_length / 2.0}]
  set first [expr {$centre - $pitch * ($count - 1) / 2.0}]
  set first [expr {$origin + round(($first - $origin) / $step) * $step}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set location [list [expr {[micron [$die xMin]] + $half}] $along] }
      east  { set location [list [expr {[micron [$die xMax]] - $half}] $along] }
      north { set location [list $along [expr {[micron [$die yMax]] - $half}]] }
      south { set location [list $along [expr {[micron [$die yMin]] + $half}]] }
    }
    if {$edge in {west east}} {
      set size [list $::pin_length 0.024]
    } else {
      set size [list 0.024 $::pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "Pins: %d on the %s edge (%s), %.3f um apart from %.3f" $count $edge $layer $pitch $first]
}
