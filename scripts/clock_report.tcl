# Insertion delay and skew of each clock at each corner

# A layout stage sources this with its design loaded and timed. Alone, it
# reads CLOCK_REPORT_DESIGN (.odb or .def) with CLOCK_REPORT_SDC and times
# it on placement estimates.
set report_dir [file dirname [file normalize [info script]]]
if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
  source $::env(CHECK_SETTINGS)
  foreach library [lsort [glob $report_dir/../flow/lib/*.tcl]] {
    source $library
  }
  read_corner_libraries
  set design $::env(CLOCK_REPORT_DESIGN)
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_def $design
  }
  set ::clock_tree_built 1
  read_constraints $::env(CLOCK_REPORT_SDC)
  set_propagated_clock [all_clocks]
  set_stage_wire_rc
  estimate_parasitics -placement
}

# Buffers and inverters from the clock port to the registers, and the depth
proc clock_tree_cells {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {0 0}
  }
  set cells 0
  set depth 0
  set nets [list [$bterm getNet]]
  for {set level 0} {$level < 64 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          incr cells
          set depth [expr {max($depth, $level + 1)}]
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set nets [lsearch -all -inline -not -exact $next NULL]
  }
  return [list $cells $depth]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

set macro_pins {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    lappend macro_pins {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
  }
}

set faults {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set port [get_name [lindex [get_property $clock sources] 0]]
  set registers {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    lappend faults "$name reaches no register"
    continue
  }
  # The slowest edge over both corners is the one at SS
  set slowest 0.0
  foreach pin [concat $registers $macro_pins] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
  lassign [clock_tree_cells $port] cells depth
  puts [format "Clock %s: %d registers, %d tree cells, %d levels from port %s, clock pin slew up to %.1f ps" \
    $name [llength $registers] $cells $depth $port $slowest]
  if {$slowest > $clock_slew_limit} {
    lappend faults [format "%s slew %.1f ps at a clock pin, over %.1f ps" $name $slowest $clock_slew_limit]
  }
  if {$cells == 0} {
    lappend faults "$name has no clock tree"
  }
  # Leaf groups: registers behind a clock gate, free registers, and the spare flops, which hang on free leaves
  set groups [dict create]
  foreach pin $registers {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match {g_spare*} [plain_name [$inst getName]]]} {
      dict lappend groups "spare flops" $pin
    } elseif {[clock_path_is_gated [$inst findITerm [get_name [$pin port]]]]} {
      dict lappend groups "gated registers" $pin
    } else {
      dict lappend groups "free registers" $pin
    }
  }

  foreach corner $corners {
    dict for {group pins} $groups {
      set group_latencies {}
      foreach pin $pins {
        set latency [pin_latency $pin $name $corner]
        if {$latency ne ""} {
          lappend group_latencies $latency
        }
      }
      if {[llength $group_latencies] > 0} {
        lassign [summary $group_latencies] group_low group_mean group_high
        puts [format "Clock %s %s: %s, %d, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $name $corner $group \
          [llength $pins] $group_low $group_high $group_mean [expr {$group_high - $group_low}]]
      }
    }
    set latencies {}
    foreach pin $registers {
      set latency [pin_latency $pin $name $corner]
      if {$latency eq ""} {
        lappend faults "no $corner arrival of $name at [get_full_name $pin]"
        continue
      }
      lappend latencies $latency
    }
    if {[llength $latencies] == 0} {
      continue
    }
    lassign [summary $latencies] low mean high
    set skew [expr {$high - $low}]
    puts [format "Clock %s %s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $name $corner $low $high $mean $skew]
    if {$skew > $clock_skew_limit} {
      lappend faults [format "%s skew %.1f ps at %s, over %.1f ps" $name $skew $corner $clock_skew_limit]
    }
    set macro_latencies {}
    foreach pin $macro_pins {
      set latency [pin_latency $pin $name $corner]
      if {$latency ne ""} {
        lappend macro_latencies $latency
      }
    }
    if {[llength $macro_latencies] > 0} {
      lassign [summary $macro_latencies] macro_low macro_mean macro_high
      puts [format "Clock %s %s: macro pins %.1f to %.1f ps, %+.1f ps from the registers' mean" \
        $name $corner $macro_low $macro_high [expr {$macro_mean - $mean}]]
    }
  }
}

foreach fault $faults {
  puts "FAIL clock report: $fault"
}
if {[llength $faults] > 0} {
  fail_stage "clock report: [llength $faults] faults"
}
