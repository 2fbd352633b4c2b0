# CRQ synthesis, driven by tools.mk through the environment

set out $::env(SYNTH_OUT)
set gate $::env(SYNTH_CLOCK_GATE)
set_thread_count $::env(THREADS)

# Libraries, first Vt first and the macro last
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# Design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
set_clock_gating -cells $gate

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Kept instances
# Spare modules and the wrapper's clock gates stay as written. Nothing reads a spare and its inputs
# are tied, so it would vanish otherwise.
foreach pattern $::env(SYNTH_KEEP) {
    set cells [get_cells -quiet -hierarchical $pattern]
    if {[llength $cells]} {
        set_dont_touch $cells
    } else {
        flow_warning "no instance matches $pattern"
    }
}

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/mapped.v

# Test enable of inferred gates
# Synthesis ties the test enable of the gates it infers low. We connect it to scan_en instead, as the
# wrapper's gates are, so that a shift clocks every register behind them.
set source [open $out/mapped.v]
set target [open $out/crq.v.new w]
set inferred 0
set rewired 0
while {[gets $source line] >= 0} {
    if {[regexp "^\\s*$gate\\s+\\\\?clockgate\\$" $line]} {
        set inferred 1
    }
    if {$inferred} {
        incr rewired [regsub {\.SE\([^)]*\)} $line {.SE(scan_en)} line]
    }
    if {[string match "*);*" $line]} {
        set inferred 0
    }
    puts $target $line
}
close $source
close $target
file rename -force $out/crq.v.new $out/crq.v
puts "$rewired inferred clock gates take scan_en as test enable"
