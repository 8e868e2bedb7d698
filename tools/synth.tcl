# ----------------------------------------------------------------------
# synth.tcl    Synthesis of duitama_agc for ASAP7
# ----------------------------------------------------------------------
# Paths and lists come from the environment that tools.mk exports.

set top    $::env(DESIGN_TOP)
set out    $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Standard cells first, since the first library sets the time unit (ps).
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# DFFHQx4 has no scan twin, and scan flops come in only after the floorplan.
set_dont_use $::env(DONT_USE_SYNTH)

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Every register keeps its name and polarity, so the scan swap finds each
# flop and the register-by-register proofs pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# TAPS overrides the design's tap count for trial synthesis.
set parameters {}
if {[info exists ::env(TAPS)] && $::env(TAPS) ne ""} {
    lappend parameters -parameter TAPS=$::env(TAPS)
}

read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# A build's settings may name instances that must stay as the RTL places
# them (SYNTH_DONT_TOUCH, patterns of flattened names). A pattern that
# matches nothing stops the run, so that a renamed instance is not lost
# silently.
if {[info exists ::env(SYNTH_DONT_TOUCH)] && $::env(SYNTH_DONT_TOUCH) ne ""} {
    foreach pattern $::env(SYNTH_DONT_TOUCH) {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells] == 0} {
            error "SYNTH_DONT_TOUCH: no instance matches $pattern"
        }
        set_dont_touch $cells
        puts "SYNTH_DONT_TOUCH: [llength $cells] instances kept by $pattern"
    }
}

# A build's settings may raise the mapping effort (SYNTH_EFFORT: high or
# max), which spends run time on fewer cells at the same clock.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out/stages {*}$effort

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

report_results                > $out/results.rpt
report_estimate               > $out/estimate.rpt
report_cell_usage             > $out/cell_usage.rpt
report_checks -path_count 20  > $out/checks.rpt
write_netlist -flat $out/$top.v
