# ----------------------------------------------------------------------
# checks.tcl    Stage checks that stop the flow
# ----------------------------------------------------------------------

# Every data pin and output port is timed in the functional mode.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
    set text [string trim [read [set file [open $report]]]][close $file]
    if {$text ne ""} {
        puts $text
        error "check: constraints leave endpoints untimed, see $report"
    }
}

# Every macro is placed and fixed inside the core, on the manufacturing
# grid, and clear of every other macro.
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

# Every supply pin of every instance is on its net, and each net is one
# connected grid.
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
