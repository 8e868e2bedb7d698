# ----------------------------------------------------------------------
# check_views.tcl    Hand-off views against the routed layout
# ----------------------------------------------------------------------
# Run by openroad with VIEWS_LEF, VIEWS_NETLIST, VIEWS_LIBS, VIEWS_DEF
# (the routed DEF, for its die) and the kit's lists in the environment.

set top duitama_agc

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
proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {[catch {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $top
} error]} {
    judge netlist/link 0 $error
    finish
}

set block [ord::get_db_block]
set unlinked {}
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
foreach master [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$master]]} { lappend unlinked $master }
}
judge netlist/link [expr {![llength $unlinked]}] "no Liberty view for [join $unlinked {, }]"
puts "      [llength [$block getInsts]] instances of [dict size $masters] cells"

# Ports of the netlist, the reference for every other view
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
judge netlist/ports [expr {[dict size $ports] == 224}] "[dict size $ports] port bits, planned 224"

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {[catch {read_lef $::env(VIEWS_LEF)} error]} {
    judge lef/read 0 $error
    finish
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    judge lef/macro 0 "$::env(VIEWS_LEF) holds no macro $top"
    finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# The die from the routed DEF's header
set file [open $::env(VIEWS_DEF)]
set header [read $file 4096]
close $file
regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1
set die_width  [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]
set width  [um [$master getWidth]]
set height [um [$master getHeight]]
judge lef/size [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "%.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]

set sides {
    smp_*      west
    gain_*     east
    sts_*      east
    ring_*     north
    clk_ring   north
    rst_ring_n north
    clk_core   south
    rst_core_n south
    scan_*     south
}
proc edge_of {box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list west $x east [expr {[$::master getWidth] - $x}] \
                        south $y north [expr {[$::master getHeight] - $y}]]
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $closest} { set best $edge; set closest $distance }
    }
    return $best
}

dict for {name direction} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        judge lef/pin/$name 0 "no such pin"
        continue
    }
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set want $side; break }
    }
    set edge [edge_of [$mterm getBBox]]
    set lef_direction [string tolower [$mterm getIoType]]
    judge lef/pin/$name [expr {$edge eq $want && $lef_direction eq $direction}] \
        "$lef_direction on the $edge edge, planned $direction on the $want edge"
}
set extra {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports $name]} { lappend extra $name }
}
judge lef/extra_pins [expr {![llength $extra]}] "pins that the netlist lacks: [join $extra {, }]"

# Supply pins on M9, under the chip's bumps
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    set layers {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { dict set layers [[$box getTechLayer] getName] 1 }
        }
    }
    judge lef/supply/$name [expr {$mterm ne "NULL" && [$mterm getSigType] eq $type && [dict exists $layers M9]}] \
        "no $type pin with shapes on M9"
}

# Every signal layer is closed over the whole die.
set closed {}
foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        dict set closed [[$box getTechLayer] getName] 1
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    judge lef/obstruction/$layer [dict exists $closed $layer] "$layer is not closed over the die"
}

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------

# Each model must carry every port with its direction, both clocks as
# clock pins, and an arc between every functional port and its clock.
set clock_of {
    ring_*  clk_ring
    smp_*   clk_core
    gain_*  clk_core
    sts_*   clk_core
}
foreach file $::env(VIEWS_LIBS) {
    set view [file rootname [file tail $file]]
    if {[catch {read_liberty $file} error]} {
        judge lib/$view/read 0 $error
        continue
    }
    set cell [get_lib_cells -quiet $view/$top]
    if {![llength $cell]} {
        judge lib/$view/cell 0 "no cell $top in library $view"
        continue
    }

    set missing {}
    dict for {name direction} $ports {
        set pin [get_lib_pins -quiet $view/$top/$name]
        if {![llength $pin] || [get_property $pin direction] ne $direction} { lappend missing $name }
    }
    judge lib/$view/ports [expr {![llength $missing]}] "[llength $missing] ports missing or turned, such as [lindex $missing 0]"

    foreach clock {clk_core clk_ring} {
        set pin [get_lib_pins -quiet $view/$top/$clock]
        judge lib/$view/clock/$clock [expr {[llength $pin] && [get_property $pin is_clock]}] "not a clock pin"
    }

    set timed {}
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs from] eq "NULL"} continue
        set from [[$arcs from] name]
        set to   [[$arcs to] name]
        if {$from in {clk_core clk_ring}} { dict set timed $to $from }
        if {$to in {clk_core clk_ring}}   { dict set timed $from $to }
    }
    set untimed {}
    dict for {name direction} $ports {
        foreach {pattern clock} $clock_of {
            if {![string match $pattern $name]} continue
            if {![dict exists $timed $name] || [dict get $timed $name] ne $clock} { lappend untimed $name }
            break
        }
    }
    judge lib/$view/arcs [expr {![llength $untimed]}] "[llength $untimed] ports without an arc to their clock, such as [lindex $untimed 0]"
}

finish
