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

# Clocks, constrained endpoints by capturing clock and worst slack of the
# constraints in force, as a dict of lines. Endpoints that no clock captures
# (a bare set_max_delay) count under "none".
proc constraint_summary {scene_options} {
  set summary [dict create]
  foreach clock [all_clocks] {
    set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
    dict set summary "clock [get_name $clock]" [format "period %.3f waveform %s sources %s propagated %s" \
      [get_property $clock period] [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}] \
      $sources [get_property $clock is_propagated]]
  }
  foreach side {max min} check {setup hold} {
    set counts [dict create]
    set worst [dict create]
    foreach end [find_timing_paths {*}$scene_options -path_delay $side -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set clock [get_property $end endpoint_clock]
      set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
      dict incr counts $name
      set slack [get_property $end slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    dict for {name count} $counts {
      dict set summary "$check endpoints $name" $count
      dict set summary "$check slack $name" [format %.1f [dict get $worst $name]]
    }
  }
  return $summary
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

  # Two exceptions. The chip's monitor takes the keep-out, which the block leaves free on M1 to M4. And M8 and M9
  # carry only the block's straps, so they are blocked where a strap runs and left free at the pins on its ends.
  set lef_file [open $views_dir/crq.lef]
  set whole_lef [read $lef_file]
  close $lef_file
  if {![regexp -indices {\n *OBS\n.*?\n *END\n} $whole_lef obs_span]} {
    fail_stage "the abstract has no obstructions"
  }
  set lef [string range $whole_lef {*}$obs_span]
  set block [ord::get_db_block]
  lassign [lmap value [keep_out_box] {micron $value}] keep_x0 keep_y0 keep_x1 keep_y1
  foreach layer [concat $keep_out_layers {M8 M9}] {
    set pattern "(\\n *LAYER $layer ;\\n) *RECT +(\\S+) (\\S+) (\\S+) (\\S+) ;\\n"
    if {[regexp -all $pattern $lef] != 1} {
      fail_stage "the abstract does not block $layer with one rectangle"
    }
    regexp $pattern $lef whole head x0 y0 x1 y1
    set rects {}
    if {$layer in $keep_out_layers} {
      lappend rects [list $x0 $y0 $keep_x0 $y1] [list $keep_x1 $y0 $x1 $y1] \
        [list $keep_x0 $y0 $keep_x1 $keep_y0] [list $keep_x0 $keep_y1 $keep_x1 $y1]
    } else {
      foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
          foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
              continue
            }
            set box [list [micron [$wire xMin]] [micron [$wire yMin]] [micron [$wire xMax]] [micron [$wire yMax]]]
            if {$layer eq "M9"} {
              set width [expr {[lindex $box 2] - [lindex $box 0]}]
              lset box 1 [expr {[lindex $box 1] + $width}]
              lset box 3 [expr {[lindex $box 3] - $width}]
            }
            lappend rects $box
          }
        }
      }
    }
    set text $head
    foreach rect $rects {
      append text [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
    }
    set lef [string map [list $whole $text] $lef]
    puts "Views: abstract $layer blocked by [llength $rects] rectangles"
  }
  set lef_file [open $views_dir/crq.lef w]
  puts -nonewline $lef_file [string replace $whole_lef {*}$obs_span $lef]
  close $lef_file
  write_verilog -remove_cells $filler_masters $views_dir/crq.v

  # The platform's rules hold one RC model, so one SPEF serves every corner
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views_dir/crq.spef
  exit 0
}

# timing model of one mode and corner
# Only this corner's Liberty is loaded, since a fast model written with both
# corners loaded took the slow corner's minimum period.
if {$step eq "model"} {
  set mode $::env(VIEWS_MODE)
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
  write_timing_model -library_name crq_${mode}_$corner -cell_name crq $views_dir/crq_${mode}_$corner.lib
  exit 0
}

# standalone constraints of one mode
# The flow's constraints are read as the layout stages read them, with both
# corners and the built tree, so the port budgets take the same reference
# registers. The timer writes them back with every value resolved.
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  set_thread_count $::env(THREADS)
  read_corner_libraries
  read_db $::env(PNR_DIR)/6_final.odb
  set ::clock_tree_built 1
  read_constraints $::env(VIEWS_SDC)
  write_sdc -no_timestamp $views_dir/crq_$mode.sdc

  set file [open $::env(VIEWS_REFERENCE) w]
  dict for {key value} [constraint_summary [list -scenes [lindex $corners 0]]] {
    puts $file "$key: $value"
  }
  close $file
  puts "Views $mode: constraints written"
  exit 0
}

# check of a standalone SDC
# The text may hold only SDC commands and object queries. A fresh session on
# the hand-off netlist then reads it and must match the flow's constraints.
if {$step eq "sdc_check"} {
  set mode $::env(VIEWS_MODE)
  set sdc_file $::env(VIEWS_SDC_FILE)
  set faults {}
  set sdc_commands {^(create_clock|create_generated_clock|current_design|group_path|set_[a-z_]+)$}
  set query_commands {^(get_[a-z_]+|all_[a-z_]+|list)$}

  # text
  set file [open $sdc_file]
  set text [read $file]
  close $file
  set commands 0
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {(^|[\s\{"\[])/} $line] || [regexp -nocase {\.tcl\M|mean_arrival|clock_arrival|/opt/|/work/|/var/|/home/} $line]} {
      fault "$sdc_file: a path or a sourced script in '[string range $line 0 119]'"
    }
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    incr commands
    # Names in braces are literal, so a '$' in a flop's name is no variable
    set bare [regsub -all {\{[^\{\}]*\}} $line {}]
    if {[string first "\$" $bare] >= 0} {
      fault "$sdc_file: a variable in '[string range $line 0 119]'"
    }
    set command [lindex [regexp -inline {^\s*(\S+)} $bare] 1]
    if {![regexp $sdc_commands $command]} {
      fault "$sdc_file: '$command' is no SDC command"
    }
    foreach {match query} [regexp -all -inline {\[\s*([^\s\[\]]+)} $bare] {
      if {![regexp $query_commands $query]} {
        fault "$sdc_file: '$query' is no object query"
      }
    }
  }
  if {$commands == 0} {
    fault "$sdc_file: no commands"
  }
  if {[llength $faults] > 0} {
    fail_stage "[llength $faults] faults in the text of $sdc_file, so it is not read"
  }
  puts "Views $mode: $commands commands, none sources a file, names a path or uses a variable"

  # fresh session on the netlist
  set_thread_count $::env(THREADS)
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design crq

  # Warnings of the timer while it reads count as faults, since a dropped
  # object only warns
  utl::teeStringBegin
  set status [catch {read_constraints $sdc_file} message]
  set log [utl::teeStringEnd]
  if {$status} {
    fault $message
  }
  foreach line [split $log \n] {
    if {[regexp {^\[?(WARNING|ERROR)|^Warning|^Error} $line]} {
      fault "reading $sdc_file: $line"
    }
  }
  if {[llength $faults] > 0} {
    fail_stage "[llength $faults] faults on reading $sdc_file"
  }

  set summary [constraint_summary {}]
  set reference [dict create]
  set file [open $::env(VIEWS_REFERENCE)]
  while {[gets $file line] >= 0} {
    if {![regexp {^([^:]+): (.+)$} $line -> key value]} {
      fail_stage "$::env(VIEWS_REFERENCE): unreadable line '$line'"
    }
    dict set reference $key $value
  }
  close $file
  if {[dict size $reference] == 0} {
    fail_stage "$::env(VIEWS_REFERENCE) is empty"
  }

  # The slacks differ only by rounding, since both sessions time the same
  # cells without wires
  set slack_tolerance 0.15
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $summary]]] {
    if {![dict exists $summary $key]} {
      fault "$key: [dict get $reference $key] in the flow's constraints, missing here"
    } elseif {![dict exists $reference $key]} {
      fault "$key: [dict get $summary $key] here, missing from the flow's constraints"
    } elseif {[string match "* slack *" $key]} {
      if {abs([dict get $summary $key] - [dict get $reference $key]) > $slack_tolerance} {
        fault "$key: [dict get $summary $key] ps here, [dict get $reference $key] ps with the flow's constraints"
      }
    } elseif {[dict get $summary $key] ne [dict get $reference $key]} {
      fault "$key: '[dict get $summary $key]' here, '[dict get $reference $key]' with the flow's constraints"
    }
  }
  if {[llength $faults] > 0} {
    fail_stage "[llength $faults] differences from the flow's constraints"
  }
  set clocks [llength [dict keys $summary "clock *"]]
  set setup 0
  set hold 0
  dict for {key value} $summary {
    if {[string match "setup endpoints *" $key]} {
      incr setup $value
    } elseif {[string match "hold endpoints *" $key]} {
      incr hold $value
    }
  }
  puts "Views $mode: $clocks clocks, $setup setup and $hold hold endpoints and the worst slacks as with the flow's constraints"

  set file [open $::env(VIEWS_SUMMARY) w]
  dict for {key value} $summary {
    puts $file "$key: $value"
  }
  close $file
  puts "Views $mode: passed"
  exit 0
}

if {$step ne "check"} {
  fail_stage "unknown step '$step'"
}

# check of the LEF and one mode and corner's Liberty against the netlist's ports
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set label "$mode $corner"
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
puts "Views $label: [dict size $bits] ports in the netlist"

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
puts "Views $label: LEF has [dict size $lef_bits] signal pins and supplies [dict values $supplies]"

# The keep-out stays open on its layers, and no obstruction covers a supply pin
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die_width [expr {double([$master getWidth]) / $units}]
set die_height [expr {double([$master getHeight]) / $units}]
lassign $keep_out_centre centre_x centre_y
set keep_x [expr {$core_margin + ($die_width - 2 * $core_margin) * $centre_x - $keep_out_size / 2}]
set keep_y [expr {$core_margin + ($die_height - 2 * $core_margin) * $centre_y - $keep_out_size / 2}]
set supply_boxes {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend supply_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set covered 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set x0 [expr {double([$box xMin]) / $units}]
  set y0 [expr {double([$box yMin]) / $units}]
  set x1 [expr {double([$box xMax]) / $units}]
  set y1 [expr {double([$box yMax]) / $units}]
  if {$layer in $keep_out_layers && $x0 < $keep_x + $keep_out_size - 0.001 && $x1 > $keep_x + 0.001 &&
      $y0 < $keep_y + $keep_out_size - 0.001 && $y1 > $keep_y + 0.001} {
    fault [format "LEF: an obstruction on %s reaches into the keep-out at (%.3f, %.3f)" $layer $keep_x $keep_y]
  }
  foreach pin $supply_boxes {
    lassign $pin pin_layer px0 py0 px1 py1
    if {$pin_layer eq $layer && [$box xMin] < $px1 && [$box xMax] > $px0 && [$box yMin] < $py1 && [$box yMax] > $py0} {
      incr covered
    }
  }
}
if {$covered > 0} {
  fault "LEF: $covered supply pin shapes lie under obstructions"
}
puts [format "Views %s: keep-out at (%.3f, %.3f) open on %s, %d supply pin shapes free" $label $keep_x $keep_y \
  $keep_out_layers [llength $supply_boxes]]

# Liberty pins
# The library's name tells the mode and corner apart wherever several models
# are loaded together
read_liberty $::env(VIEWS_LIBERTY)
set cells [get_lib_cells -quiet */crq]
if {[llength $cells] != 1} {
  fail_stage "$::env(VIEWS_LIBERTY) holds [llength $cells] cells named crq, not one"
}
set cell [lindex $cells 0]
set library [lindex [split [get_full_name $cell] /] 0]
if {$library ne "crq_${mode}_$corner"} {
  fault "Liberty: the library is named $library, not crq_${mode}_$corner"
}
set liberty_bits [dict create]
foreach port [get_lib_pins -of_objects $cell] {
  if {![$port is_bus] && ![$port is_pwr_gnd]} {
    dict set liberty_bits [get_name $port] [get_property $port direction]
  }
}
compare_pins Liberty $liberty_bits $bits
puts "Views $label: Liberty [get_full_name $cell] has [dict size $liberty_bits] pins"

# Liberty arcs
set arcs [dict create]
set clocked_outputs [dict create]
set checked_inputs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  if {$from eq "NULL"} {
    continue
  }
  set role [$arc_set role]
  dict incr arcs "[get_name $from] $role"
  if {$role eq "Reg Clk to Q"} {
    dict set clocked_outputs [get_name [$arc_set to]] [get_name $from]
  } elseif {$role in {setup hold}} {
    dict set checked_inputs [get_name [$arc_set to]] $role [get_name $from]
  }
}
set clocks $::env(VIEWS_CLOCKS)
foreach clock $clocks {
  set counts {}
  foreach role {setup hold {Reg Clk to Q}} label_text {setup hold clock-to-output} {
    set count [expr {[dict exists $arcs "$clock $role"] ? [dict get $arcs "$clock $role"] : 0}]
    if {$count == 0} {
      fault "Liberty: no $label_text arc from $clock"
    }
    lappend counts "$count $label_text"
  }
  puts "Views $label: arcs from $clock: [join $counts {, }]"
}
dict for {name direction} $bits {
  if {$direction eq "output" && ![dict exists $clocked_outputs $name]} {
    fault "Liberty: output $name has no clock-to-output arc"
  }
}

# Inputs that this mode times, such as the scan inputs in shift, need a setup
# and a hold check at every bit
set timed 0
foreach port $::env(VIEWS_TIMED_INPUTS) {
  set matched 0
  dict for {name direction} $bits {
    if {$direction ne "input" || [regsub {\[[0-9]+\]$} $name {}] ne $port} {
      continue
    }
    incr matched
    incr timed
    foreach role {setup hold} {
      if {![dict exists $checked_inputs $name $role]} {
        fault "Liberty: input $name has no $role arc in $mode mode"
      }
    }
  }
  if {$matched == 0} {
    fault "no input of the netlist is named $port"
  }
}
puts "Views $label: $timed inputs timed in $mode mode, [dict size $checked_inputs] inputs with checks in all"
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
puts [format "Views %s: latest clock-to-output %.1f ps" $label $latest]

# The period check reports the clock pin with the largest minimum period
with_output_to_variable report {report_check_types -min_period -verbose}
if {![regexp {(-?[0-9.]+)\s+min period} $report -> min_period]} {
  fail_stage "the model has no minimum period"
}
dict set times minimum_period [expr {abs($min_period)}]
puts [format "Views %s: minimum period %.1f ps" $label [dict get $times minimum_period]]

# faster corners
# Every time of a faster corner must lie below the slow corner's of the same mode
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
      $label [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios] [expr {[llength $ratios] - 1}]]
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
puts "Views $label: passed"
