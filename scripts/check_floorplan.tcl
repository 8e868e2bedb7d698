# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed layout against the floorplan and scan plan
# ----------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# The outline, pin edges and shape of the build's plan
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set passed 0
set failed 0
proc judge {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}
proc um {value} { expr {$value / double($::dbu)} }

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {$plan_shape eq "wide"} {
    judge outline/aspect [expr {abs($aspect - 1.5) <= 0.02}] [format "core %.1f x %.1f um is %.3f:1, not 1.5:1" $core_width $core_height $aspect]
} else {
    # Width and height within one row height plus one site, and the die
    # within the specification's 22,950 um2
    judge outline/square [expr {abs($core_width - $core_height) <= 0.270 + 0.054 + 1e-6}] \
        [format "core %.3f x %.3f um differs by more than a row and a site" $core_width $core_height]
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    judge outline/die [expr {$die_area <= 22950.0}] [format "die of %.1f um2 above 22,950 um2" $die_area]
}
set sites [expr {round($core_width / 0.054)}]
set rows  [expr {round($core_height / 0.270)}]
judge outline/plan [expr {$sites == $plan_sites && $rows == $plan_rows}] \
    "core of $sites sites by $rows rows, planned $plan_sites by $plan_rows"

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
judge outline/utilization [expr {$utilization >= 40 && $utilization <= 56}] \
    [format "cells and macros fill %.1f%% of the core, outside 40 to 56%%" $utilization]
puts [format "      core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height $utilization]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's macros have every signal pin on their left edge: R0 and MX
# face west, MY and R180 face east.
proc pin_side {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}

set mid [expr {([$core yMin] + [$core yMax]) / 2}]
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set north [expr {([$box yMin] + [$box yMax]) / 2 > $mid}]
    set west  [expr {([$box xMin] + [$box xMax]) / 2 < $mid_x}]
    if {$plan_shape eq "square"} {
        # Lane 0 in the west half, lane 1 in the east. Buffers face their
        # lane's multipliers, the accumulators their lane's logic, and the
        # log stands in the east half, clear of the east edge's pins.
        if {[regexp {u_buf_([eo])([01])} $name -> parity lane]} {
            set want [expr {$lane == 0 ? "east" : "west"}]
            judge macro/$name/side [expr {[pin_side $inst] eq $want}] "pins face [pin_side $inst], not $want"
            judge macro/$name/lane [expr {$west == ($lane == 0)}] "lies in the wrong half"
        } elseif {[regexp {u_acc([01])} $name -> lane]} {
            set want [expr {$lane == 0 ? "west" : "east"}]
            judge macro/$name/side [expr {[pin_side $inst] eq $want}] "pins face [pin_side $inst], not $want"
            judge macro/$name/lane [expr {$west == ($lane == 0)}] "lies in the wrong half"
        } elseif {[regexp {u_log} $name]} {
            set east_gap [um [expr {[$core xMax] - [$box xMax]}]]
            judge macro/$name/east [expr {!$west && $east_gap >= 14.95}] \
                [format "stands %s, %.1f um from the east edge, not in the east half 15 um or more in from it" [expr {$west ? "west" : "east"}] $east_gap]
        } else {
            judge macro/$name/known 0 "no place is planned for it"
        }
        continue
    }
    if {[regexp {u_buf_([eo])([01])} $name -> parity lane]} {
        set want [expr {$parity eq "e" ? "east" : "west"}]
        judge macro/$name/side [expr {[pin_side $inst] eq $want}] "pins face [pin_side $inst], not $want"
        judge macro/$name/lane [expr {$north == ($lane == 0)}] "lies in the wrong half"
    } elseif {[regexp {u_acc([01])} $name -> lane]} {
        judge macro/$name/side [expr {[pin_side $inst] eq "west"}] "pins face [pin_side $inst], not west"
        judge macro/$name/lane [expr {$north == ($lane == 0)}] "lies in the wrong half"
    } elseif {[regexp {u_log} $name]} {
        judge macro/$name/side [expr {[pin_side $inst] eq "west"}] "pins face [pin_side $inst], not west"
        judge macro/$name/midline [expr {[$box yMin] < $mid && [$box yMax] > $mid}] "does not straddle the midline"
    } else {
        judge macro/$name/known 0 "no place is planned for it"
    }
}

# Rows under 14 um beside a macro get no tap, so each gap between a macro
# and a neighbour or the core edge is at least 15 um wide, or closed by
# the 2 um halo in which the flow cuts the rows.
proc gap_ok {gap} {
    expr {$gap <= 2.0 || $gap >= 14.95}
}
proc overlap {lo1 hi1 lo2 hi2} {
    expr {min($hi1, $hi2) - max($lo1, $lo2) > 0}
}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    set x0 [um [$box xMin]]; set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]; set y1 [um [$box yMax]]
    set gaps [list west [expr {$x0 - [um [$core xMin]]}] east [expr {[um [$core xMax]] - $x1}] \
                   south [expr {$y0 - [um [$core yMin]]}] north [expr {[um [$core yMax]] - $y1}]]
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        set ox0 [um [$obox xMin]]; set ox1 [um [$obox xMax]]
        set oy0 [um [$obox yMin]]; set oy1 [um [$obox yMax]]
        if {[overlap $y0 $y1 $oy0 $oy1]} {
            if {$ox0 >= $x1} { lappend gaps "east of [$other getName]" [expr {$ox0 - $x1}] }
        }
        if {[overlap $x0 $x1 $ox0 $ox1]} {
            if {$oy0 >= $y1} { lappend gaps "north of [$other getName]" [expr {$oy0 - $y1}] }
        }
    }
    set bad {}
    foreach {edge gap} $gaps {
        if {![gap_ok $gap]} { lappend bad [format "%s %.1f um" $edge $gap] }
    }
    judge macro/$name/channels [expr {![llength $bad]}] "channels under 15 um: [join $bad {, }]"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $closest} { set best $edge; set closest $distance }
    }
    return $best
}

set sides $plan_pin_sides

# On the 1.5:1 die the bits of chains 0 and 1 face lane 0 in the north
# half of their edge; on the square the sample bits of chains 0 and 1
# lie in the west half of the south edge.
set lanes {smp_i 12 smp_q 12 smp_ovl 1 gain_code 7 sts_rssi 8}
if {$plan_shape eq "square"} {
    set lanes {smp_i 12 smp_q 12 smp_ovl 1}
}
set die_mid [expr {([$die yMin] + [$die yMax]) / 2}]
set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
proc pin_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set want $side; break }
    }
    set edge [edge_of $bterm]
    judge pin/$name/edge [expr {$want ne "" && $edge eq $want}] "on the $edge edge, planned [expr {$want eq {} ? {nowhere} : $want}]"
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && [dict exists $lanes $bus]} {
        set box [$bterm getBBox]
        set north [expr {([$box yMin] + [$box yMax]) / 2 > $die_mid}]
        set west  [expr {([$box xMin] + [$box xMax]) / 2 < $die_mid_x}]
        set lane [expr {$bit / [dict get $lanes $bus] < 2 ? 0 : 1}]
        set first [expr {$plan_shape eq "square" ? $west : $north}]
        judge pin/$name/lane [expr {$first == ($lane == 0)}] "lane $lane bit in the wrong half"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M4 M5}} { judge pin/$name/layer 0 "on $layer, not M4 or M5" }
        }
    }
}

# The square's pin map: each chain's sample bits together, gain and
# status on the east edge's northern two thirds with gain north of
# status, the ring within 25 um of the north edge's middle, the core
# clock and reset within 10 um of the west edge's middle, and every pin
# at least 5 um clear of every macro.
if {$plan_shape eq "square"} {
    set spans {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^smp_(i|q|ovl)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
            set chain [expr {$bus eq "ovl" ? $bit : $bit / 12}]
            lassign [pin_centre $bterm] x y
            dict lappend spans $chain $x
        }
    }
    dict for {chain xs} $spans {
        set low  [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        set strays {}
        dict for {other others} $spans {
            if {$other == $chain} continue
            foreach x $others { if {$x > $low && $x < $high} { lappend strays $other } }
        }
        judge pin/chain$chain/together [expr {![llength $strays]}] \
            "bits of chains [lsort -unique $strays] lie among those of chain $chain"
    }

    set gain_low inf
    set status_high -inf
    set east_low inf
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        lassign [pin_centre $bterm] x y
        if {[string match gain_* $name]} { set gain_low [expr {min($gain_low, $y)}] }
        if {[string match sts_* $name]}  { set status_high [expr {max($status_high, $y)}] }
        if {[string match gain_* $name] || [string match sts_* $name]} { set east_low [expr {min($east_low, $y)}] }
        if {$name in {ring_in ring_out clk_ring rst_ring_n} || [string match ring_* $name]} {
            judge pin/$name/middle [expr {abs($x - $die_mid_x) <= 25.0 * $dbu}] [format "%.1f um from the north edge's middle" [um [expr {abs($x - $die_mid_x)}]]]
        }
        if {$name in {clk_core rst_core_n}} {
            judge pin/$name/middle [expr {abs($y - $die_mid) <= 10.0 * $dbu}] [format "%.1f um from the west edge's middle" [um [expr {abs($y - $die_mid)}]]]
        }
    }
    judge pin/gain_north_of_status [expr {$gain_low > $status_high}] \
        [format "lowest gain pin at %.1f um, highest status pin at %.1f um" [um $gain_low] [um $status_high]]
    judge pin/east_northern_two_thirds [expr {$east_low >= [$die yMin] + [$die dy] / 3.0}] \
        [format "an east pin at %.1f um, below the northern two thirds" [um $east_low]]

    set close {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin [$bterm getBBox]
        foreach inst $macros {
            set box [$inst getBBox]
            set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
            set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
            set gap [um [expr {hypot($dx, $dy)}]]
            if {$gap < 5.0} { lappend close [format "%s %.1f um from %s" [$bterm getName] $gap [$inst getName]] }
        }
    }
    judge pin/macro_clearance [expr {![llength $close]}] "[llength $close] pins within 5 um of a macro: [join [lrange $close 0 4] {, }]"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# Signals stay on M1 to M7; M8 and M9 carry supply straps alone.
set top_layer M7
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_signals 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_signals; break }
    }
}
judge layers/signals [expr {$high_signals == 0}] "$high_signals signal nets above $top_layer"

set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            dict set straps [[$shape getTechLayer] getName] 1
        }
    }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    judge layers/grid/$layer [dict exists $straps $layer] "no supply straps on $layer"
}

set routing_setting [regexp {set_routing_layers\s+-signal\s+M2-M7} [read [set file [open flow/floorplan.tcl]]]][close $file]
judge layers/flow_setting $routing_setting "flow/floorplan.tcl does not hold signal routing to M2-M7"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The clock port that reaches a pin, through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set plain {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match DFF* $cell] && ![string match DFFASRHQN* $cell]} { lappend plain [$inst getName] }
}
judge scan/swapped [expr {![llength $plain]}] "[llength $plain] flops are not scan flops, such as [lindex $plain 0]"

# The next scan input, or the scan output port, that a net reaches through
# buffers and inverters that repair put in.
proc next_in_chain {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return ""
}

set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set last ""
    set clocks {}
    set ended 0
    while {$net ne "NULL" && $count < 100000} {
        set next [next_in_chain $net $port]
        if {$next eq "port"} { set ended 1 }
        if {$next in {port ""}} break
        incr count
        set last [$next getName]
        dict set clocks [clock_port [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $count
    judge scan/chain$chain/ends [expr {$ended && $count > 0}] "runs from scan_in\[$chain\] through $count flops and does not reach $port"
    set domain [expr {$chain < 8 ? "clk_core" : "clk_ring"}]
    judge scan/chain$chain/domain [expr {[dict keys $clocks] eq [list $domain]}] "clocked by [dict keys $clocks], not $domain alone"
    judge scan/chain$chain/last [expr {![string match *sync*meta* $last]}] "ends on the synchronizer stage $last"
}
set core_lengths [lrange $lengths 0 7]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
judge scan/balance [expr {$spread <= max(2, 0.02 * [tcl::mathfunc::max {*}$core_lengths])}] "clk_core chains of $core_lengths flops"
puts "      chain lengths: $lengths"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
