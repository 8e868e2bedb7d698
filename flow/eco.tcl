# ----------------------------------------------------------------------
# eco.tcl    Timing repair on the routed layout
# ----------------------------------------------------------------------

set corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl
open_stage 9_final

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

proc env_number {name default} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { return $default }
    if {![string is double -strict $::env($name)]} {
        error "eco: $name is '$::env($name)', not a number"
    }
    return $::env($name)
}

# An endpoint below its margin (ps) counts as a violation. Repair aims at
# the margin, with the flow's 4 ps on top for hold. Margins above 0 serve
# trials on a layout that is already clean.
set setup_margin [env_number ECO_SETUP_MARGIN 0]
set hold_margin  [env_number ECO_HOLD_MARGIN 0]
set rounds       [env_number ECO_ROUNDS 3]

# The control units (CONTROL_UNITS, prefixes of instance names) may keep
# a larger setup margin of their own (ECO_UNIT_MARGIN, ps).
set unit_margin [env_number ECO_UNIT_MARGIN ""]

# A build may price a period's worth of slack higher for the repairs
# (ECO_AREA_PER_PERIOD, percent of area for 1 % of the period), where the
# tool's own price stops them short of the margins.
if {[info exists ::env(ECO_AREA_PER_PERIOD)] && $::env(ECO_AREA_PER_PERIOD) ne ""} {
    set_opt_config -area_per_period [env_number ECO_AREA_PER_PERIOD 0]
}

# Layers as in global routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same
# file. The constraints are read after the wires, so that the port
# budgets count from the extracted mean clock arrival, and hold repair
# takes the shift paths too, as in the flow.
proc time_extracted {} {
    set spef $::flow_dir/10_eco.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    tighten_units
}

# ----------------------------------------------------------------------
# Control units
# ----------------------------------------------------------------------

# Each clock pin that captures a unit endpoint takes the setup
# uncertainty of its clock plus the difference between the unit margin
# and the stage's margin. The timer puts a pin's uncertainty in place of
# the clock's, so repair and the counts below take a unit endpoint under
# the unit margin as a miss. The clock's own uncertainty is read once, as
# the change of a slack when its pin's uncertainty is set to 0.
set unit_base {}
set unit_clock_pins {}

proc tighten_units {} {
    if {$::unit_margin eq ""} return
    set extra [expr {$::unit_margin - $::setup_margin}]
    if {$extra <= 0} return

    set pattern "^([join $::env(CONTROL_UNITS) |])\\."
    set pins {}
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
        }
    }
    # Paths under set_max_delay take no uncertainty and are left out.
    set by_clock {}
    foreach path [find_timing_paths -path_delay max -scenes slow -to $pins \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set clock_pin [get_property $path endpoint_clock_pin]
        if {$clock_pin eq "" || [sta::PathEnd_is_path_delay $path]} continue
        set clock [get_full_name [get_property $path endpoint_clock]]
        if {![dict exists $::unit_base $clock]} {
            set end   [get_property $path endpoint]
            set slack [get_property $path slack]
            set_clock_uncertainty -setup 0 $clock_pin
            foreach open [find_timing_paths -path_delay max -scenes slow -to $end] {
                if {![sta::PathEnd_is_path_delay $open]} {
                    dict set ::unit_base $clock [expr {[get_property $open slack] - $slack}]
                }
            }
        }
        dict set by_clock $clock [get_full_name $clock_pin] $clock_pin
    }
    set told [llength $::unit_clock_pins]
    set ::unit_clock_pins {}
    dict for {clock pins} $by_clock {
        set uncertainty [expr {[dict get $::unit_base $clock] + $extra}]
        set_clock_uncertainty -setup $uncertainty [dict values $pins]
        lappend ::unit_clock_pins {*}[dict values $pins]
        if {!$told} {
            puts [format "eco: %d clock pins of the units on %s take %.1f ps of setup uncertainty" \
                      [dict size $pins] $clock $uncertainty]
        }
    }
}

# The results are timed with the clocks' own uncertainty.
proc release_units {} {
    if {![llength $::unit_clock_pins]} return
    unset_clock_uncertainty -setup $::unit_clock_pins

    set pattern "^([join $::env(CONTROL_UNITS) |])\\."
    set worst inf
    set under {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::unit_margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {![regexp $pattern $name]} continue
        set worst [expr {min($worst, [get_property $path slack])}]
        dict set under $name 1
    }
    puts [format "eco: %d unit endpoints under %.1f ps, worst %.1f ps" [dict size $under] $::unit_margin $worst]
}

# Endpoints under the margin at one corner, as count, worst slack and
# total negative slack in ps
proc endpoint_misses {delay corner margin} {
    set worst inf
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set pin   [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
            dict set ends $pin $slack
        }
    }
    set tns 0.0
    foreach slack [dict values $ends] {
        set tns [expr {$tns + min($slack, 0.0)}]
    }
    list [dict size $ends] $worst $tns
}

# Prints the violations and returns their count for each item.
proc report_violations {label} {
    set found {}
    foreach {item delay corner margin} [list setup_slow max slow $::setup_margin \
                                             hold_slow  min slow $::hold_margin \
                                             hold_fast  min fast $::hold_margin] {
        lassign [endpoint_misses $delay $corner $margin] count worst tns
        puts [format "eco: %-8s %-10s %5d under %5.1f ps, worst %7.1f ps, tns %8.1f ps" \
                  $label $item $count $margin $worst $tns]
        dict set found $item $count
    }
    foreach {item count} [list max_slew   [sta::max_slew_violation_count] \
                               max_cap    [sta::max_capacitance_violation_count] \
                               max_fanout [sta::max_fanout_violation_count]] {
        puts [format "eco: %-8s %-10s %5d over the limit" $label $item $count]
        dict set found $item $count
    }
    return $found
}

proc violation_count {found} {
    tcl::mathop::+ {*}[dict values $found]
}

proc limit_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

proc placement {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc placements {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [placement $inst]
    }
    return $found
}

proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $found
}

# Cells that are new, or resized, moved or turned since the snapshot
proc changed_cells {placed} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] ne [placement $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc signal_nets {insts} {
    set found {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set found [$net getName] $net }
        }
    }
    return $found
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend found $net }
    }
    return $found
}

# Nets with a pin on a changed cell, nets whose pins differ from the
# snapshot, and nets that repair left without a wire
proc changed_nets {cells pins} {
    set block [ord::get_db_block]
    set found [signal_nets $cells]
    dict for {name names} [net_pins] {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $names} {
            dict set found $name [$block findNet $name]
        }
    }
    foreach net [unrouted_nets] {
        dict set found [$net getName] $net
    }
    dict values $found
}

# Nets of the standard cells within the distance (um) of a changed cell,
# found through bins of 1 um
proc nets_near {cells distance} {
    set block [ord::get_db_block]
    set bin   [$block getDbUnitsPerMicron]
    set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
    set near  {}
    foreach inst $cells {
        set box [$inst getBBox]
        for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
            for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
                dict set near $x,$y 1
            }
        }
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set hit 0
        for {set x [expr {[$box xMin] / $bin}]} {!$hit && $x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {!$hit && $y <= [$box yMax] / $bin} {incr y} {
                set hit [dict exists $near $x,$y]
            }
        }
        if {$hit} { lappend found $inst }
    }
    dict values [signal_nets $found]
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# ----------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------

time_extracted
set found [report_violations before]

# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------

set fillers $::env(FILL_CELLS)
set round 0
while {[violation_count $found] && $round < $rounds} {
    incr round
    set start [clock milliseconds]

    remove_fillers
    set placed [placements]
    set pins   [net_pins]

    # Every cell is locked before repair and only the cells that repair
    # resized are freed again, so that legalization moves new and resized
    # cells alone and the other wires stay in place.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }

    # Each repair runs only where its own kind of violation is left, so
    # that hold repair does not pad endpoints that already meet it.
    global_route -start_incremental
    if {[limit_misses]} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    if {[lindex [endpoint_misses max slow $setup_margin] 0]} {
        repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    }
    if {[lindex [endpoint_misses min slow $hold_margin] 0] || [lindex [endpoint_misses min fast $hold_margin] 0]} {
        repair_timing -hold -hold_margin [expr {$hold_margin + 4}]
    }

    # Legalization
    set kept {}
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[[$inst getMaster] getName] eq [lindex [dict get $placed $name] 0]} {
            lappend kept $inst
        } else {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }

    # Wires of changed nets
    set cells   [changed_cells $placed]
    set changed [changed_nets $cells $pins]
    puts "eco: round $round changed [llength $cells] cells and [llength $changed] nets"
    destroy_wires $changed
    global_route -end_incremental

    # Route
    set route_options [list -output_drc $flow_dir/10_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
    if {[catch {detailed_route {*}$route_options} message]} {
        if {![string match *DRT-1231* $message]} { error $message }

        # A new cell can take the access to a pin of an untouched neighbour.
        # Those nets are routed afresh too.
        puts "eco: $message"
        destroy_wires [nets_near $cells 0.3]
        detailed_route {*}$route_options
    }

    # The rule check does not see a net that has no wire at all.
    set open [llength [unrouted_nets]]
    if {$open} {
        error "eco: round $round left $open nets without a wire"
    }

    # Fill
    filler_placement $fillers
    global_connect
    check_placement -verbose

    # Check
    drt::check_drc -output_file $flow_dir/10_drc.rpt
    set markers [$block findMarkerCategory DRC]
    if {$markers eq "NULL"} {
        error "eco: the rule check left no markers to count"
    }
    if {[$markers getMarkerCount]} {
        error "eco: round $round left [$markers getMarkerCount] rule violations, see $flow_dir/10_drc.rpt"
    }

    time_extracted
    set after [report_violations "round $round"]
    puts [format "eco: round %d took %.1f s" $round [expr {([clock milliseconds] - $start) / 1000.0}]]
    # A round in which the repair changed no cell only routed again the
    # nets whose wires it took off, and its counts move by extraction alone.
    dict for {item count} $after {
        if {$count > [dict get $found $item] && [llength $cells]} {
            error "eco: round $round left more $item violations than it found"
        }
    }
    set progress [expr {[violation_count $after] < [violation_count $found]}]
    set found $after
    if {!$progress} {
        puts "eco: round $round cleared no violation, so no further round is run"
        break
    }
}
if {[violation_count $found]} {
    puts "eco: [violation_count $found] violations remain after $round rounds"
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

release_units
report_corner_slacks $corners
report_checks -path_delay max -group_path_count 5 -digits 1 > $flow_dir/10_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $flow_dir/10_hold.rpt
report_insertion clk_core slow 350
puts "antenna: [check_antennas -report_file $flow_dir/10_antenna.rpt] nets over the rules"
report_design_area
check_spares

write_db      $flow_dir/10_eco.odb
write_def     $flow_dir/10_eco.def
write_verilog $flow_dir/10_eco.v
