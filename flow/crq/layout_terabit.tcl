# Terabit grade: C0's function in A0's slot, at an 888 ps core clock

# A0's macro rows, pin stretches and spare hot spots, unchanged, since the grade drops into A0's slot
source [file join [file dirname [file normalize [info script]]] layout_a0.tcl]

# outline
# A0's die, fixed by the slot: the starting utilization is what the grade's netlist gives in it
unset core_utilization
set die_slot {181.116 139.320}
set die_aspect_ratio 1.3

# clock gates behind the core clock's input ports
# The cell port's ready enables the cell output stage's gates, whose enable check comes about 100 ps
# before the registers' clock. The port budgets stay A0's, so these gates take LVT, with about 27 ps
# less setup at SS on that path.
set port_clock_gate_ports {upd_valid upd_queue[*] upd_depth[*] epoch_tick cell_ready}
set port_clock_gate_flavour L

# repair cells
# Repair may take SLVT here, since at 888 ps the cell port's paths need it. The routed block's share is
# checked against the cap of a quarter of the cells.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
