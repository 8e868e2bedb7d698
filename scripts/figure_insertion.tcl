# ----------------------------------------------------------------------
# figure_insertion.tcl    clk_core insertion delay and skew at SS
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

if {[catch {
    foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    if {[string match *.def $::env(FIGURE_DB)]} {
        foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
            read_lef $lef
        }
        read_def $::env(FIGURE_DB)
    } else {
        read_db $::env(FIGURE_DB)
    }

    # The constraints place the port delays by the built tree.
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::env(FIGURE_SPEF)] && $::env(FIGURE_SPEF) ne ""} {
        read_spef $::env(FIGURE_SPEF)
    } else {
        estimate_parasitics -placement
    }
} error]} {
    puts "FAIL  insertion_delay: cannot time $::env(FIGURE_DB): $error"
    exit 1
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Every register and macro clock pin of clk_core. The timer counts only
# the read clock of a register file as a register clock, so each macro
# input that clk_core reaches is added.
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macros 0
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input"} continue
        foreach clock [get_property $pin clocks] {
            if {[get_full_name $clock] eq "clk_core"} {
                dict set sinks [get_full_name $pin] $pin
                if {[get_property $pin is_clock]} { lappend macro_clock_pins $pin }
            }
        }
    }
}

# Every macro clock pin counts, gated or not.
if {$macros && ![llength $macro_clock_pins]} {
    puts "FAIL  insertion_delay: no macro clock pin among the clk_core sinks"
    exit 1
}
set macro_latest 0
foreach pin $macro_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $macro_latest} { set macro_latest $arrival }
}

# The late arrival of the rising edge at SS, derates included, which is
# the clock that setup analysis sees at the pin
set arrivals {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e9} {
        puts "FAIL  insertion_delay: no clk_core arrival at $name"
        exit 1
    }
    lappend arrivals $arrival
}
if {[llength $arrivals] == 0} {
    puts "FAIL  insertion_delay: $::env(FIGURE_DB) has no clk_core sinks"
    exit 1
}

set latest   [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
set mean     [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set skew     [expr {$latest - $earliest}]

puts [format "insertion_delay: %d sinks, earliest %.1f ps, mean %.1f ps, latest %.1f ps" \
    [llength $arrivals] $earliest $mean $latest]
puts [format "FIGURE insertion_delay_ps %.0f" $latest]
puts [format "FIGURE insertion_delay_mean_ps %.0f" $mean]
puts [format "FIGURE clock_skew_ps %.0f" $skew]
puts [format "FIGURE insertion_macro_clock_pins %d" [llength $macro_clock_pins]]
puts [format "FIGURE insertion_macro_latest_ps %.0f" $macro_latest]

if {$latest > $::env(FIGURE_LIMIT)} {
    puts [format "FAIL  insertion_delay: %.0f ps is above the limit of %s ps" $latest $::env(FIGURE_LIMIT)]
    exit 1
}
puts [format "PASS  insertion_delay: %.0f ps within %s ps" $latest $::env(FIGURE_LIMIT)]
