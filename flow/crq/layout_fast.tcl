# 1.0 GHz speed grade: A0's function in A0's slot, at a 1,000 ps core clock

# A0's macro rows, pin stretches and spare hot spots, unchanged, since the grade drops into A0's slot
source [file join [file dirname [file normalize [info script]]] layout_a0.tcl]

# outline
# A0's die, fixed by the slot: the starting utilization is what the grade's netlist gives in it
unset core_utilization
set die_slot {181.116 139.320}
set die_aspect_ratio 1.3
