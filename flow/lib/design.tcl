# Procs shared by the layout stages and the floorplan check

proc read_libraries {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# Flattened names come escaped (g_bank\[3\]) or with '/' between levels.
# Queries compare against the plain dotted form.
proc plain_name {name} {
  return [string map {\\ {} / .} $name]
}

proc units_per_micron {} {
  if {![info exists ::units_per_micron]} {
    set ::units_per_micron [[ord::get_db_block] getDbUnitsPerMicron]
  }
  return $::units_per_micron
}

proc micron {dbu} {
  return [expr {double($dbu) / [units_per_micron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [units_per_micron])}]
}

# Layers of a special wire shape, lowest first
proc shape_layers {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$shape getTechLayer] getName]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

# Instances of the given masters whose names match a pattern, as a dict index -> inst
proc find_indexed_insts {master_names pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $master_names} {
      continue
    }
    if {[regexp $pattern [plain_name [$inst getName]] -> index]} {
      dict set found $index $inst
    }
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

proc is_clock_gate {inst} {
  return [string match $::clock_gate_masters [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# Walks an input pin back through buffers, inverters and clock gates to the
# port that feeds it. Returns the port name, or "" when the trace is lost.
proc source_port_of {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Net that drives a clock pin is gated when its driver is a clock gate
proc clock_net_is_gated {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [is_clock_gate [$candidate getInst]]} {
      return 1
    }
  }
  return 0
}

# Reads the constraints and fails on any object query that matched nothing,
# since such a constraint silently drops out of timing.
proc read_constraints {sdc_file} {
  set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_queries {}
  foreach finder $finders {
    rename ::$finder ::original_$finder
    proc ::$finder {args} [string map [list FINDER $finder] {
      set result [::original_FINDER {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched_queries "FINDER $args"
      }
      return $result
    }]
  }
  set status [catch {read_sdc $sdc_file} message]
  foreach finder $finders {
    rename ::$finder {}
    rename ::original_$finder ::$finder
  }
  if {$status} {
    error "constraints: $message"
  }
  foreach query $::unmatched_queries {
    puts "Unmatched constraint: $query"
  }
  if {[llength $::unmatched_queries] > 0} {
    error "constraints: [llength $::unmatched_queries] queries match nothing"
  }
}

proc fail_stage {message} {
  puts "STAGE FAILED: $message"
  exit 1
}

# Faults of the macro placement: outside the core, overlaps, off the site
# grid, pins off their tracks, turned other than R0 or MY, or left movable.
proc macro_placement_faults {master_names} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $master_names} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend faults "$name is off the placement grid"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set layer [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
      set layer [[lindex $layer 0] getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        lappend faults "no [$layer getName] tracks for the pins of $name"
        break
      }
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($centre - $origin) % $step != 0} {
        lappend faults "$name has pin [[$iterm getMTerm] getName] off the [$layer getName] tracks"
      }
      break
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[plain_name [[lindex $macros $i] getName]] overlaps [plain_name [[lindex $macros $j] getName]]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no instance of $master_names"
  }
  return $faults
}

# Every supply pin must sit on a net after global_connect
proc unconnected_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend missing "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $missing
}

# Output pin of a flop: QN on the kit's scan flops, Q elsewhere
proc flop_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# First stages of the synchronizers: a synchronizer flop whose output
# reaches the D pin of another flop of the same synchronizer, directly or
# through one buffer or inverter.
proc sync_first_stages {} {
  set first {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    if {![regexp -indices $::sync_pattern $name span]} {
      continue
    }
    set output [flop_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set prefix [string range $name 0 [lindex $span 1]]
    set nets [list [$output getNet]]
    for {set level 0} {$level < 2} {incr level} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          set pin [[$load getMTerm] getName]
          if {$pin eq "D" && [string first $prefix [plain_name [$load_inst getName]]] == 0 && $load_inst ne $inst} {
            lappend first $inst
          } elseif {$pin eq "A"} {
            foreach out [$load_inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $first]
}

# Removes a cell whose outputs drive nothing, then any driver of its inputs
# that is left without loads in turn (the tie cell behind a port buffer).
proc remove_if_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        remove_if_unloaded $driver
      }
    }
  }
}
