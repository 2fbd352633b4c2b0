# Clock latency of the flops that an ECO added, beside the other flops of the same clock
# Reads SINK_DB (.odb), SINK_SPEF, SINK_SDC and SINK_CELLS (a file of added instance names), with the flow's
# settings in CHECK_SETTINGS. Every added flop must be reached by the clock, or the report fails.

set report_dir [file dirname [file normalize [info script]]]
source $::env(CHECK_SETTINGS)
foreach library [lsort [glob $report_dir/../flow/lib/*.tcl]] {
  source $library
}
read_corner_libraries
read_db $::env(SINK_DB)
set ::clock_tree_built 1
read_constraints $::env(SINK_SDC)
set_propagated_clock [all_clocks]
read_corner_spef $::env(SINK_SPEF)

set added [dict create]
set names [open $::env(SINK_CELLS)]
while {[gets $names name] >= 0} {
  dict set added [string map {\\ {}} $name] 1
}
close $names
if {[dict size $added] == 0} {
  puts "FAIL no added instances in $::env(SINK_CELLS)"
  exit 1
}

# Clock pins of the core clock's flops, added or not
set groups [dict create added {} others {}]
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![is_scan_flop $inst] || [source_port_of $clock_pin] ne "clk"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set group [expr {[dict exists $added $name] ? "added" : "others"}]
  dict lappend groups $group [get_pins "$name/CLK"]
}

set faults 0
foreach corner $corners {
  foreach group {added others} {
    set values {}
    foreach pin [dict get $groups $group] {
      set latency [pin_latency $pin clk $corner]
      if {$latency eq ""} {
        if {$group eq "added"} {
          puts "FAIL [get_full_name $pin] has no arrival of clk at $corner"
          incr faults
        }
        continue
      }
      lappend values $latency
    }
    if {[llength $values] == 0} {
      puts "FAIL no $group flop has an arrival of clk at $corner"
      incr faults
      continue
    }
    set values [lsort -real $values]
    set sum 0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "Latency %s %s: %d flops, %.1f to %.1f ps, mean %.1f ps" $corner $group [llength $values] \
      [lindex $values 0] [lindex $values end] \
      [expr {$sum / [llength $values]}]]
  }
}
if {$faults > 0} {
  exit 1
}
