# Worst paths of the routed block by group, on the final database and its extracted parasitics
# Reads PATH_REPORT_DB (.odb), PATH_REPORT_SPEF and PATH_REPORT_SDC, with the flow's settings in CHECK_SETTINGS.

set report_dir [file dirname [file normalize [info script]]]
source $::env(CHECK_SETTINGS)
foreach library [lsort [glob $report_dir/../flow/lib/*.tcl]] {
  source $library
}
read_corner_libraries
read_db $::env(PATH_REPORT_DB)
set ::clock_tree_built 1
read_constraints $::env(PATH_REPORT_SDC)
set_propagated_clock [all_clocks]
read_corner_spef $::env(PATH_REPORT_SPEF)

# Unit of an instance: its first name part when that names a unit, else its register's or "glue"
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[a-z_]+|g_spare)} $name -> unit]} {
    return $unit
  }
  return glue
}

# One line for a path: slack, depth, units crossed, start and end
proc path_line {path} {
  set points [get_property $path points]
  set units {}
  set depth 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set inst [get_property $pin full_name]
    if {[string first / $inst] < 0} {
      continue
    }
    set cell [file dirname $inst]
    if {$cell ne $previous} {
      incr depth
      set previous $cell
    }
    set unit [unit_of $cell]
    if {[lsearch -exact $units $unit] < 0 && $unit ne "glue"} {
      lappend units $unit
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%8.1f ps  depth %2d  %-40s %s -> %s" [get_property $path slack] \
    [expr {$depth - 1}] [join $units ,] $start $end]
}

proc report_group {title paths {count 5}} {
  puts "Paths: $title"
  set paths [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 [expr {$count - 1}]]
  if {[llength $paths] == 0} {
    puts "FAIL path report: no path for $title"
    return
  }
  foreach path $paths {
    puts "  [path_line $path]"
  }
}

set mode $::env(PATH_REPORT_MODE)
report_group "$mode setup, worst 5 at SS" \
  [find_timing_paths -path_delay max -scene slow -group_path_count 5 -sort_by_slack]
report_group "$mode hold, worst 5 at FF" \
  [find_timing_paths -path_delay min -scene fast -group_path_count 5 -sort_by_slack]

if {$mode eq "func"} {
  set named [list \
    "peel loop (held word to held word)" \
      [list -from [get_cells -quiet {u_scanner.held_bits*}] -to [get_cells -quiet {u_scanner.held_bits*}]] \
    "packer offset and close loop" \
      [list -from [get_cells -quiet {u_packer.offset*}] -to [get_cells -quiet {u_packer.offset*}]] \
    "state read and bank select (bank to P2)" \
      [list -from [get_cells -quiet {u_state_pipe.g_bank*u_ram}] -to [get_cells -quiet {u_state_pipe.p2_*}]] \
    "macro write pins" \
      [list -to [get_pins -quiet {*.u_ram/w*_in*}]] \
    "registered level select" \
      [list -to [get_cells -quiet {u_scanner.level_select*}]] \
    "refill (mark to held word)" \
      [list -from [get_cells -quiet {u_state_pipe.mark_*}] -to [get_cells -quiet {u_scanner.held_*}]] \
    "summary search (pointer to search word)" \
      [list -from [get_cells -quiet {u_scanner.pointer*}] -to [get_cells -quiet {u_scanner.search_word*}]] \
    "ring entry counter" \
      [list -from [get_cells -quiet {u_regs.entry_count*}] -to [get_cells -quiet {u_regs.entry_count*}]] \
    "state forwarding (P2 to P3 lanes)" \
      [list -from [get_cells -quiet {u_state_pipe.p2_forward*}] -to [get_cells -quiet {u_state_pipe.p3_lanes*}]] \
    "cell port ready" \
      [list -from [get_ports cell_ready]] \
    "register read (to the response registers)" \
      [list -to [get_cells -quiet {u_regs.core_read_data*}]]]

  # C0's counters, where the design has them
  if {[llength [get_cells -quiet {u_regs.u_level_counters.*}]] > 0} {
    lappend named "level counters" [list -to [get_cells -quiet {u_regs.u_level_counters.*count*}]]
  } else {
    puts "Paths: level counters, none in this design"
  }
  foreach {title options} $named {
    report_group "$title, worst at SS" \
      [find_timing_paths -path_delay max -scene slow -group_path_count 1 {*}$options] 1
  }
}
