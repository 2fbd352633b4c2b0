# Writes the global route's usage and capacity of every gcell and routing layer
# Reads CONGESTION_DB (a database after global routing) and CONGESTION_OUT (TSV written)

foreach name {CONGESTION_DB CONGESTION_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "FAIL $::env(CONGESTION_DB) holds no gcell grid from global routing"
  exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set units [$block getDbUnitsPerMicron]

set out [open $::env(CONGESTION_OUT) w]
puts $out "layer\tx0_um\ty0_um\tx1_um\ty1_um\tcapacity\tusage"
set rows 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%g\t%g" [$layer getName] \
        [expr {double([lindex $xs $i]) / $units}] [expr {double([lindex $ys $j]) / $units}] \
        [expr {double([lindex $xs [expr {$i + 1}]]) / $units}] [expr {double([lindex $ys [expr {$j + 1}]]) / $units}] \
        $capacity $usage]
      incr rows
    }
  }
}
close $out
puts "Congestion: $rows gcell layers written to $::env(CONGESTION_OUT)"
