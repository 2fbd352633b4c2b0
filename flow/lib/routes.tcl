# Procs of the routing and finishing stages

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Keep-out box in database units, from the floorplan's placement blockage
# Soft blockages only steer global placement and are left out
proc keep_out_box {} {
  set blockages {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages $blockage
    }
  }
  if {[llength $blockages] != 1} {
    fail_stage "expected one hard placement blockage for the keep-out, found [llength $blockages]"
  }
  set box [[lindex $blockages 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Layers of the keep-out that still carry a routing obstruction over it
proc keep_out_obstructions {} {
  lassign [keep_out_box] x0 y0 x1 y1
  set layers {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Routed shapes of signal and clock nets that break the layer plan: any
# above the top routing layer, or on a keep-out layer inside the keep-out.
# Returns one line for each kind of fault, with up to five of its nets.
proc routing_layer_faults {top_layer keep_out_layers} {
  set top [layer_number $top_layer]
  lassign [keep_out_box] kx0 ky0 kx1 ky1
  set faults [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set kind ""
        if {[$layer getRoutingLevel] > $top} {
          set kind "above $top_layer"
        } elseif {[$layer getName] in $keep_out_layers && [$shape xMin] < $kx1 && [$shape xMax] > $kx0 &&
                  [$shape yMin] < $ky1 && [$shape yMax] > $ky0} {
          set kind "in the keep-out on [$layer getName]"
        }
        if {$kind ne ""} {
          dict incr faults $kind
          dict lappend examples $kind [$net getName]
        }
      }
    }
  }
  set report {}
  dict for {kind count} $faults {
    lappend report "$count shapes $kind, such as [lrange [lsort -unique [dict get $examples $kind]] 0 4]"
  }
  return $report
}

# A V4 via placed on a macro pin reaches past the pin's inner end and breaks
# the corner spacing to the macro's M4 supply stripes beside it. Where an M5
# track crosses the pin, the router does just that. We cover the pin column
# of each macro with an M5 obstruction while routing, so that every pin is
# reached by an M4 stub from the channel, and take the covers off after.
proc add_macro_pin_covers {master_names depth} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M5]
  set covers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $master_names} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x1 [$box xMax]
      set x0 [expr {$x1 - [dbu $depth]}]
    } else {
      set x0 [$box xMin]
      set x1 [expr {$x0 + [dbu $depth]}]
    }
    lappend covers [odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]]
  }
  return $covers
}

proc remove_macro_pin_covers {covers} {
  foreach cover $covers {
    odb::dbObstruction_destroy $cover
  }
}

# Total overflow from the final congestion table that global_route prints
proc route_overflow {route_output} {
  set at [string last "Final congestion report" $route_output]
  if {$at < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} \
        [string range $route_output $at end] -> overflow]} {
    fail_stage "no congestion table in the output of global_route"
  }
  return $overflow
}

# One repair round on a routed design: hold, and setup too when a setup
# margin is given. Cells that the repair leaves alone keep their places,
# and the router then wires what changed. Fails on any violation left.
proc repair_routed {label setup_margin hold_margin drc_report} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$setup_margin ne ""} {
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  }
  repair_timing -hold -skip_pin_swap -skip_size_down -hold_margin $hold_margin

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The incremental route prints no congestion table, so the detailed
  # route's violation count is the check of the round
  global_route -end_incremental
  set covers [add_macro_pin_covers $::macro_masters $::macro_pin_cover_depth]
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  set drc_count [drt::detailed_route_num_drvs]
  remove_macro_pin_covers $covers
  puts "Routing: $drc_count violations after the $label round"
  if {$drc_count != 0} {
    fail_stage "$drc_count routing violations after the $label round"
  }
  set antenna_violations [check_antennas]
  puts "Antennas: $antenna_violations nets over the rules after the $label round"
  if {$antenna_violations != 0} {
    fail_stage "$antenna_violations antenna violations after the $label round"
  }
  global_connect
}
