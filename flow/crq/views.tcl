# CRQ hand-off views and their checks, one step a session

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
foreach library [lsort [glob $script_dir/../lib/*.tcl]] {
  source $library
}
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

proc fault {message} {
  lappend ::faults $message
  puts "FAIL $message"
}

# Pins of a view against the netlist's ports, both as dicts name -> direction
proc compare_pins {view pins ports} {
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fault "$view: no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      fault "$view: $name is [dict get $pins $name], the netlist's port is $direction"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      fault "$view: pin $name is no port of the netlist"
    }
  }
}

# abstract, netlist and parasitics
if {$step eq "layout"} {
  set_thread_count $::env(THREADS)
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $::env(PNR_DIR)/6_final.odb

  # We block every layer that the block uses over its whole area, so that no
  # top-level wire crosses it and its extracted parasitics stay valid
  write_abstract_lef -bloat_occupied_layers $views_dir/crq.lef
  write_verilog -remove_cells $filler_masters $views_dir/crq.v

  # The platform's rules hold one RC model, so one SPEF serves every corner
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views_dir/crq.spef
  exit 0
}

# timing model of one corner
# Only this corner's Liberty is loaded, since a fast model written with both
# corners loaded took the slow corner's minimum period.
if {$step eq "model"} {
  set corner $::env(VIEWS_CORNER)
  set_thread_count $::env(THREADS)
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    read_liberty $lib
  }
  read_db $::env(PNR_DIR)/6_final.odb
  set ::clock_tree_built 1
  read_constraints $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $views_dir/crq.spef

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name crq_$corner -cell_name crq $views_dir/crq_$corner.lib
  exit 0
}

if {$step ne "check"} {
  fail_stage "unknown step '$step'"
}

# check of the LEF and one corner's Liberty against the netlist's ports
set corner $::env(VIEWS_CORNER)
set faults {}

# netlist ports, as {direction msb lsb name} with an empty range for single bits
set ports {}
set modules 0
set file [open $::env(VIEWS_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
  } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line \
               -> direction msb lsb name]} {
    lappend ports [list $direction $msb $lsb $name]
  }
}
close $file
if {$modules != 1} {
  fail_stage "$::env(VIEWS_NETLIST) holds $modules modules, not one"
}
set bits [dict create]
foreach port $ports {
  lassign $port direction msb lsb name
  if {$msb eq ""} {
    dict set bits $name $direction
    continue
  }
  for {set i [expr {min($msb, $lsb)}]} {$i <= max($msb, $lsb)} {incr i} {
    dict set bits "$name\[$i\]" $direction
  }
}
puts "Views $corner: [dict size $bits] ports in the netlist"

# LEF pins
read_lef $tech_lef
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster crq]
if {$master eq "NULL"} {
  fail_stage "no macro crq in $::env(VIEWS_LEF)"
}
set lef_bits [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    if {[llength [$mterm getMPins]] > 0} {
      dict set supplies $type $name
    }
    continue
  }
  dict set lef_bits $name [string tolower [$mterm getIoType]]
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    fault "LEF: no [string tolower $type] pin with shapes"
  }
}
compare_pins LEF $lef_bits $bits
puts "Views $corner: LEF has [dict size $lef_bits] signal pins and supplies [dict values $supplies]"

# Liberty pins
read_liberty $::env(VIEWS_LIBERTY)
set cells [get_lib_cells -quiet */crq]
if {[llength $cells] != 1} {
  fail_stage "$::env(VIEWS_LIBERTY) holds [llength $cells] cells named crq, not one"
}
set cell [lindex $cells 0]
set liberty_bits [dict create]
foreach port [get_lib_pins -of_objects $cell] {
  if {![$port is_bus] && ![$port is_pwr_gnd]} {
    dict set liberty_bits [get_name $port] [get_property $port direction]
  }
}
compare_pins Liberty $liberty_bits $bits
puts "Views $corner: Liberty [get_full_name $cell] has [dict size $liberty_bits] pins"

# Liberty arcs
set arcs [dict create]
set clocked_outputs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  if {$from eq "NULL"} {
    continue
  }
  set role [$arc_set role]
  dict incr arcs "[get_name $from] $role"
  if {$role eq "Reg Clk to Q"} {
    dict set clocked_outputs [get_name [$arc_set to]] [get_name $from]
  }
}
set clocks $::env(VIEWS_CLOCKS)
foreach clock $clocks {
  set counts {}
  foreach role {setup hold {Reg Clk to Q}} label {setup hold clock-to-output} {
    set count [expr {[dict exists $arcs "$clock $role"] ? [dict get $arcs "$clock $role"] : 0}]
    if {$count == 0} {
      fault "Liberty: no $label arc from $clock"
    }
    lappend counts "$count $label"
  }
  puts "Views $corner: arcs from $clock: [join $counts {, }]"
}
dict for {name direction} $bits {
  if {$direction eq "output" && ![dict exists $clocked_outputs $name]} {
    fault "Liberty: output $name has no clock-to-output arc"
  }
}
if {[llength $faults] > 0} {
  fail_stage "[llength $faults] faults in the views, so their timing is not read"
}

# clock-to-output and minimum period
# A small top holds the model, and the timer reads its outputs' latest
# arrivals. With ideal clocks it takes the block's insertion delay off the
# clock-to-output arcs, so the clocks are propagated.
set times_file $::env(VIEWS_TIMES)
set wrapper [file rootname $times_file].v
set names [lmap port $ports {lindex $port 3}]
set file [open $wrapper w]
puts $file "module crq_views_check ([join $names {, }]);"
foreach port $ports {
  lassign $port direction msb lsb name
  puts $file "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $file "  crq block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design crq_views_check
foreach clock $clocks {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
dict for {name clock} $clocked_outputs {
  set_output_delay 0 -clock $clock [get_ports $name]
}

# The arrival query crashes before the timing graph stands, and the slack
# report builds it
report_worst_slack -max -digits 1
set times [dict create]
dict for {name direction} $bits {
  if {$direction ne "output"} {
    continue
  }
  set pin [get_pins block/$name]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$arrival <= 0 || $arrival > 1e6} {
    fault "clock-to-output: $name has no arrival"
    continue
  }
  dict set times $name $arrival
}
if {[dict size $times] == 0} {
  fail_stage "no output has a clock-to-output arrival"
}
set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $times] 1]
puts [format "Views %s: latest clock-to-output %.1f ps" $corner $latest]

# The period check reports the clock pin with the largest minimum period
with_output_to_variable report {report_check_types -min_period -verbose}
if {![regexp {(-?[0-9.]+)\s+min period} $report -> min_period]} {
  fail_stage "the model has no minimum period"
}
dict set times minimum_period [expr {abs($min_period)}]
puts [format "Views %s: minimum period %.1f ps" $corner [dict get $times minimum_period]]

# faster corners
# Every time of a faster corner must lie below the slow corner's
if {$::env(VIEWS_SLOW_TIMES) ne ""} {
  set slow [dict create]
  set file [open $::env(VIEWS_SLOW_TIMES)]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      fail_stage "$::env(VIEWS_SLOW_TIMES): unreadable line '$line'"
    }
    dict set slow {*}$line
  }
  close $file
  set later {}
  set ratios {}
  dict for {name time} $times {
    if {![dict exists $slow $name]} {
      fault "$name is missing from $::env(VIEWS_SLOW_TIMES)"
      continue
    }
    lappend ratios [expr {$time / [dict get $slow $name]}]
    if {$time >= [dict get $slow $name]} {
      lappend later [format "%s %.1f ps against %.1f ps" $name $time [dict get $slow $name]]
    }
  }
  if {[llength $later] > 0} {
    fault "[llength $later] times at $corner are not below the slow corner's,\
      such as [join [lrange $later 0 4] {, }]"
  }
  if {[llength $ratios] > 0} {
    puts [format "Views %s: %.2f to %.2f times the slow corner's times, at %d outputs and the minimum period" \
      $corner [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios] [expr {[llength $ratios] - 1}]]
  }
}
if {[llength $faults] > 0} {
  fail_stage "[llength $faults] faults in the views"
}

set file [open $times_file w]
dict for {name time} $times {
  puts $file "$name $time"
}
close $file
puts "Views $corner: passed"
