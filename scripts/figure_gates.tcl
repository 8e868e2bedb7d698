# ----------------------------------------------------------------------
# figure_gates.tcl    Clock figures of the macro and register gates
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

# The build's timer setting of its layout stages, where it gives one
if {[info exists ::env(LAYOUT_TIMER)] && $::env(LAYOUT_TIMER) ne ""} {
    source $::env(LAYOUT_TIMER)
}

if {[catch {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat $::env(LIB_[string toupper $corner]) $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(FIGURE_DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[info exists ::env(FIGURE_SPEF)] && $::env(FIGURE_SPEF) ne ""} {
        read_spef -corner slow $::env(FIGURE_SPEF)
        read_spef -corner fast $::env(FIGURE_SPEF)
    } else {
        estimate_parasitics -placement
    }
} error]} {
    puts "FAIL  gates: cannot time $::env(FIGURE_DB): $error"
    exit 1
}

set block [ord::get_db_block]

# The late arrival, which the slow corner gives
proc arrival {pin corner} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value > 1e9} {
        puts "FAIL  gates: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    return $value
}

# ----------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------

set register_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    lappend register_arrivals [arrival $pin slow]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]
set register_latest [tcl::mathfunc::max {*}$register_arrivals]

# ----------------------------------------------------------------------
# Gated macro clock pins
# ----------------------------------------------------------------------

# A macro clock pin behind a gate: the pin's net is driven through one
# leaf buffer by a clock gate, or by the gate itself.
proc pin_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return NULL
}

set macro_pins 0
set worst_macro_hold inf
set latest_macro 0
puts [format "%-28s %-6s %9s %9s %9s %10s" macro pin arrival_ps slew_ps vs_mean hold_ff_ps]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        if {$name ni {wclk rclk clk}} continue
        set driver [pin_driver $iterm]
        set gate $driver
        if {$driver ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
            set gate [pin_driver [$driver findITerm A]]
        }
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            puts "FAIL  gates: [$inst getName]/$name is not behind a clock gate"
            exit 1
        }
        set pin [get_pins [$inst getName]/$name]
        set value [arrival $pin slow]
        set slew [get_property $pin slew_max_rise]

        # Hold at FF into the macro's other inputs
        set worst inf
        set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 0"]
        set paths [find_timing_paths -corner fast -path_delay min -group_path_count 1 -to $inputs]
        if {[llength $paths]} { set worst [get_property [lindex $paths 0] slack] }
        if {$worst < $worst_macro_hold} { set worst_macro_hold $worst }
        if {$value > $latest_macro} { set latest_macro $value }
        incr macro_pins
        puts [format "%-28s %-6s %9.1f %9.1f %9.1f %10.1f" [$inst getName] $name $value $slew \
                  [expr {$value - $register_mean}] $worst]
    }
}

# ----------------------------------------------------------------------
# Registers behind the gates that release 1.1 did not have
# ----------------------------------------------------------------------

# The gates of release 1.1 are read from its netlist (FIGURE_REFERENCE).
set reference_gates {}
set handle [open $::env(FIGURE_REFERENCE)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*ICGx\S+\s+(\S+)\s*\(} $line -> name]} {
        dict set reference_gates [string map {\\ ""} $name] 1
    }
}
close $handle
if {[dict size $reference_gates] == 0} {
    puts "FAIL  gates: $::env(FIGURE_REFERENCE) holds no clock gate"
    exit 1
}

set new_gates 0
set new_registers {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[dict exists $reference_gates [string map {\\ ""} [$inst getName]]]} continue
    incr new_gates
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[string match BUF* [[$sink getMaster] getName]]} {
                lappend queue [[$sink findITerm Y] getNet]
            } elseif {![[$sink getMaster] isBlock]} {
                lappend new_registers [arrival [get_pins [$sink getName]/[[$iterm getMTerm] getName]] slow]
            }
        }
    }
}
set new_latest [expr {[llength $new_registers] ? [tcl::mathfunc::max {*}$new_registers] : 0}]
set new_mean [expr {[llength $new_registers] ? [tcl::mathop::+ {*}$new_registers] / double([llength $new_registers]) : 0}]

# ----------------------------------------------------------------------
# Read data into the multipliers and the gate enables at SS
# ----------------------------------------------------------------------

# The delay-line read data is registered beside each buffer and goes
# from there to the multipliers of the lanes.
set read_paths [find_timing_paths -corner slow -path_delay max -group_path_count 1 \
                    -from [get_cells -hierarchical u_buf_*.read_data*] -to [get_cells -hierarchical u_lane*]]
set read_slack [expr {[llength $read_paths] ? [get_property [lindex $read_paths 0] slack] : "none"}]
set enable_pins [get_pins -hierarchical *u_cg_*clk.u_icg/ENA]
set enable_paths [find_timing_paths -corner slow -path_delay max -group_path_count 1 -to $enable_pins]
set enable_slack [expr {[llength $enable_paths] ? [get_property [lindex $enable_paths 0] slack] : "none"}]

puts [format "FIGURE gated_macro_pins %d" $macro_pins]
puts [format "FIGURE gated_macro_latest_ps %.1f" $latest_macro]
puts [format "FIGURE gated_macro_hold_ff_ps %.1f" $worst_macro_hold]
puts [format "FIGURE new_gates %d" $new_gates]
puts [format "FIGURE new_gated_registers %d" [llength $new_registers]]
puts [format "FIGURE new_gated_latest_ps %.1f" $new_latest]
puts [format "FIGURE new_gated_mean_ps %.1f" $new_mean]
puts [format "FIGURE register_mean_ps %.1f" $register_mean]
puts [format "FIGURE register_latest_ps %.1f" $register_latest]
puts [format "FIGURE read_data_setup_ss_ps %s" $read_slack]
puts [format "FIGURE macro_gate_enable_setup_ss_ps %s" $enable_slack]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set failed 0
if {$macro_pins == 0} {
    puts "FAIL  gates: no gated macro clock pin"
    set failed 1
}
foreach {figure value} [list "gated macro pin insertion" $latest_macro "newly gated register insertion" $new_latest] {
    if {$value > $::env(FIGURE_LIMIT)} {
        puts [format "FAIL  gates: %s of %.1f ps is above the limit of %s ps" $figure $value $::env(FIGURE_LIMIT)]
        set failed 1
    }
}
foreach {figure value} [list "hold at FF into the macros" $worst_macro_hold "setup at SS from the read data" $read_slack \
                           "setup at SS into the macro gates" $enable_slack] {
    if {![string is double -strict $value]} {
        puts "FAIL  gates: no path for $figure"
        set failed 1
    } elseif {$value < 0} {
        puts [format "FAIL  gates: %s misses by %.1f ps" $figure [expr {-$value}]]
        set failed 1
    }
}
if {$failed} { exit 1 }
puts [format "PASS  gates: %d gated macro pins by %.1f ps, %d newly gated registers by %.1f ps, no miss" \
          $macro_pins $latest_macro [llength $new_registers] $new_latest]
