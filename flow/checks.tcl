# ----------------------------------------------------------------------
# checks.tcl    Stage checks that stop the flow
# ----------------------------------------------------------------------

# Untimed endpoints
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
    set text [string trim [read [set file [open $report]]]][close $file]
    if {$text ne ""} {
        puts $text
        error "check: constraints leave endpoints untimed, see $report"
    }
}

# Macro placement
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check: macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "check: macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "check: macro $name is off the manufacturing grid"
        }
        foreach {other xl yl xh yh} $boxes {
            if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
                error "check: macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Supply connections
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
            }
        }
    }
    if {$open} {
        error "check: $open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Reset reach beyond the synchronizers. A path that case analysis ends
# inside the logic reaches no state and does not count.
proc check_reset_reach {ports} {
    set block [ord::get_db_block]
    set stray 0
    foreach port $ports {
        foreach path [find_timing_paths -from [get_ports $port] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            if {[regexp {/(RESETN|SETN)$} $pin]} continue
            set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
            if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} continue
            incr stray
            if {$stray <= 10} { puts "check: $port reaches $pin" }
        }
    }
    if {$stray} {
        error "check: reset pins reach $stray registers, macros or ports beyond their synchronizers"
    }
}

# Clock insertion at one corner. A limit above 0 stops the flow where
# the latest arrival passes it.
proc report_insertion {clock corner limit} {
    set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { lappend pins $pin }
        }
    }
    set head "($clock ^) r "
    set times {}
    set latest ""
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        lappend times $late
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    }
    if {![llength $times]} {
        error "check: $clock reaches no clock pin at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set least [tcl::mathfunc::min {*}$times]
    puts [format "insertion: %s at %s, %d pins, mean %.1f, max %.1f at %s, spread %.1f" \
              $clock $corner [llength $times] $mean [lindex $latest 0] [lindex $latest 1] \
              [expr {[lindex $latest 0] - $least}]]
    if {$limit > 0 && [lindex $latest 0] > $limit} {
        error "check: insertion delay of $clock is [format %.1f [lindex $latest 0]], over $limit"
    }
}

# Slack at each corner
proc report_corner_slacks {corners} {
    foreach corner $corners {
        foreach delay {max min} {
            set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                get_property $path slack
            }]
            set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
            puts "slack: $corner $delay $slack"
        }
    }
    report_tns -digits 1
    report_tns -min -digits 1
}

# Spare cell clusters and revision pairs, in a build that has them
proc check_spares {} {
    if {![info exists ::env(SPARE_COLUMNS)] || $::env(SPARE_COLUMNS) eq ""} return
    uplevel #0 source flow/spare_cells.tcl
    check_spare_cells
}
