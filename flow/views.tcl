# ----------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block
# ----------------------------------------------------------------------

set views_dir $::env(VIEWS_DIR)

# A timing session loads its own corner's libraries alone, because with
# several loaded every model takes the slow clock-to-output.
set corner_of {SS slow TT typical FF fast}
if {[info exists ::env(VIEWS_CORNER)]} {
    set step    timing
    set view    $::env(VIEWS_CORNER)
    set corners [list [dict get $corner_of $view]]
} elseif {[info exists ::env(VIEWS_MODE)]} {
    set step    constraints
    set corners {slow}
} else {
    set step    abstract
    set corners {slow}
}
set clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl

read_db $flow_dir/9_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------

if {$step eq "abstract"} {
    # Every layer that the block uses is closed over the whole die, since
    # M1 to M7 carry its signals and M8 and M9 its grid. The M9 straps
    # stay open as the supply pins.
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

    # Fill and tap cells connect to nothing and have no timing view.
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $physical} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
    puts "views: netlist leaves out [join [lsort $physical] {, }]"
    write_verilog -remove_cells $physical $views_dir/$top.v
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# A mode's constraints are written as the timer reads them on the
# extracted layout, so each port budget names the register that stands
# at the mean clock arrival, and the file needs no helper script.
if {$step eq "constraints"} {
    set mode $::env(VIEWS_MODE)
    read_spef $views_dir/spef/${top}_SS.spef
    read_sdc $::env(SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/sdc/$mode.sdc
}

# ----------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's file holds
# the same wires. The platform's wire script is left out, because it
# rewrites the via resistances that the database holds.
if {$step eq "timing"} {
    set corner [lindex $corners 0]
    set spef   $views_dir/spef/${top}_$view.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner $corner $spef

    # The constraints come after the wires, so that the port budgets
    # count from the extracted mean clock arrival.
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    report_corner_slacks $corners
    write_timing_model -corner $corner -library_name ${top}_$view $views_dir/lib/${top}_$view.lib
}
