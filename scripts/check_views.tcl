# ----------------------------------------------------------------------
# check_views.tcl    Hand-off views against the routed layout
# ----------------------------------------------------------------------

set top $::env(DESIGN_TOP)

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
proc some {items} {
    set shown [join [lrange $items 0 3] {, }]
    expr {[llength $items] > 4 ? "$shown and [expr {[llength $items] - 4}] more" : $shown}
}
proc read_text {path} {
    set file [open $path rb]
    set text [read $file]
    close $file
    if {[string range $text 0 1] eq "\x1f\x8b"} { set text [zlib gunzip $text] }
    return $text
}

foreach name {VIEWS_NETLIST VIEWS_DEF VIEWS_LEF VIEWS_LIBS VIEWS_SDC FLOORPLAN_PLAN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        judge inputs 0 "$name is not given"
        finish
    }
}
foreach path [concat $::env(VIEWS_NETLIST) $::env(VIEWS_DEF) $::env(VIEWS_LEF) $::env(VIEWS_LIBS) $::env(VIEWS_SDC) $::env(FLOORPLAN_PLAN)] {
    if {![file isfile $path] || [file size $path] == 0} {
        judge inputs 0 "$path is missing or empty"
        finish
    }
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

set db    [ord::get_db]
set block [ord::get_db_block]
set unlinked {}
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
foreach master [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$master]]} { lappend unlinked $master }
}
judge netlist/link [expr {![llength $unlinked]}] "no Liberty view for [some $unlinked]"
puts "      [llength [$block getInsts]] instances of [dict size $masters] cells"

# Ports of the netlist, the reference for every other view
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
judge netlist/ports [expr {[dict size $ports] == 224}] "[dict size $ports] port bits, planned 224"

# ----------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------

# Die, cells and pins of the routed DEF
set def_masters {}
set def_pins {}
set section ""
set statement ""
set file [open $::env(VIEWS_DEF)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    switch -- $section {
        "" {
            regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
            regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
            if {[regexp {^COMPONENTS \d+} $line]} { set section components }
            if {[regexp {^PINS \d+} $line]}       { set section pins }
        }
        components {
            if {$line eq "END COMPONENTS"} {
                set section ""
            } elseif {[regexp {^- \S+ (\S+)} $line -> master]} {
                dict incr def_masters $master
            }
        }
        pins {
            if {$line eq "END PINS"} break
            append statement " " $line
            if {[string index $line end] ne ";"} continue
            if {![regexp {^\s*- (\S+) .*\+ DIRECTION (\w+)} $statement -> name direction]} {
                set unread $statement
                break
            }
            set use SIGNAL
            regexp {\+ USE (\w+)} $statement -> use
            set shapes {}
            foreach port [lrange [split [string map {"+ PORT" \x01} $statement] \x01] 1 end] {
                if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)} $port -> x y orient]} {
                    set unread $statement
                    break
                }
                foreach {-> layer ax ay bx by} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port] {
                    switch -- $orient {
                        N  { set box [list [expr {$x + $ax}] [expr {$y + $ay}] [expr {$x + $bx}] [expr {$y + $by}]] }
                        S  { set box [list [expr {$x - $bx}] [expr {$y - $by}] [expr {$x - $ax}] [expr {$y - $ay}]] }
                        FN { set box [list [expr {$x - $bx}] [expr {$y + $ay}] [expr {$x - $ax}] [expr {$y + $by}]] }
                        FS { set box [list [expr {$x + $ax}] [expr {$y - $by}] [expr {$x + $bx}] [expr {$y - $ay}]] }
                        default {
                            set unread "$name: orientation $orient"
                            break
                        }
                    }
                    lappend shapes [list $layer {*}$box]
                }
            }
            if {[info exists unread]} break
            dict set def_pins $name [list [string tolower $direction] $use $shapes]
            set statement ""
        }
    }
}
close $file
if {[info exists unread] || ![info exists x1] || ![dict size $def_pins] || ![dict size $def_masters]} {
    judge def/read 0 "$::env(VIEWS_DEF) has no die, cells or pins that could be read [expr {[info exists unread] ? "(at $unread)" : ""}]"
    finish
}

# Cells with a signal pin, against the layout's
set logic {}
set unknown {}
dict for {name count} $def_masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        lappend unknown $name
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set logic $name $count
            break
        }
    }
}
set differ $unknown
foreach name [lsort -unique [concat [dict keys $logic] [dict keys $masters]]] {
    set want [expr {[dict exists $logic $name] ? [dict get $logic $name] : 0}]
    set have [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
    if {$want != $have} { lappend differ "$name ($have, layout $want)" }
}
judge netlist/cells [expr {![llength $differ]}] "cells that differ from the layout: [some $differ]"

set differ {}
dict for {name pin} $def_pins {
    lassign $pin direction use
    if {$use in {POWER GROUND}} continue
    if {![dict exists $ports $name] || [dict get $ports $name] ne $direction} { lappend differ $name }
}
dict for {name direction} $ports {
    if {![dict exists $def_pins $name]} { lappend differ $name }
}
judge netlist/layout_ports [expr {![llength $differ]}] "ports that differ from the layout's pins: [some $differ]"

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {[catch {read_lef $::env(VIEWS_LEF)} error]} {
    judge lef/read 0 $error
    finish
}
set master [$db findMaster $top]
if {$master eq "NULL"} {
    judge lef/macro 0 "$::env(VIEWS_LEF) holds no macro $top"
    finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value {units 0}} {
    format %.3f [expr {$value / double($units ? $units : $::dbu)}]
}

set die_width  [um [expr {$x1 - $x0}] $def_units]
set die_height [um [expr {$y1 - $y0}] $def_units]
set width  [um [$master getWidth]]
set height [um [$master getHeight]]
judge lef/size [expr {$width == $die_width && $height == $die_height}] \
    "$width x $height um, die $die_width x $die_height um"

# Pin shapes in um from the die's origin
proc lef_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    lsort $shapes
}
proc def_shapes {name} {
    set shapes {}
    foreach shape [lindex [dict get $::def_pins $name] 2] {
        lassign $shape layer ax ay bx by
        lappend shapes [list $layer [um [expr {$ax - $::x0}] $::def_units] [um [expr {$ay - $::y0}] $::def_units] \
                                    [um [expr {$bx - $::x0}] $::def_units] [um [expr {$by - $::y0}] $::def_units]]
    }
    lsort $shapes
}

# The pin edges of the build's plan
source $::env(FLOORPLAN_PLAN)
set sides $plan_pin_sides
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

# Signals stay on M1 to M7, and M8 and M9 carry the supply alone.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set high {}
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
    set shapes [lef_shapes $mterm]
    set routed [expr {[dict exists $def_pins $name] ? [def_shapes $name] : {}}]
    foreach shape $shapes {
        if {[lindex $shape 0] ni $signal_layers} { lappend high $name }
    }
    judge lef/pin/$name [expr {$edge eq $want && $lef_direction eq $direction && [llength $shapes] && $shapes eq $routed}] \
        "$lef_direction on the $edge edge at {$shapes}, planned $direction on the $want edge, routed at {$routed}"
}
set extra {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports $name]} { lappend extra $name }
}
judge lef/extra_pins [expr {![llength $extra]}] "pins that the netlist lacks: [some $extra]"
judge lef/signal_layers [expr {![llength $high]}] "signal pins above M7: [some [lsort -unique $high]]"

# Supply pins are the M9 straps of the routed grid, under the chip's bumps.
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    set shapes {}
    set layers {}
    if {$mterm ne "NULL"} {
        set shapes [lef_shapes $mterm]
        set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    }
    set routed [expr {[dict exists $def_pins $name] ? [def_shapes $name] : {}}]
    judge lef/supply/$name [expr {$mterm ne "NULL" && [$mterm getSigType] eq $type && $layers eq "M9" && $shapes eq $routed}] \
        "[llength $shapes] shapes on {$layers}, planned a $type pin on M9 with the [llength $routed] routed shapes"
}

# Obstructions
set closed {}
foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        dict set closed [[$box getTechLayer] getName] 1
    }
}
foreach layer $signal_layers {
    judge lef/obstruction/$layer [dict exists $closed $layer] "$layer is not closed over the die"
}

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------

# Library name, nominal values, operating conditions, and the first value
# of every clock-to-output and clock tree table. A kit library is read up
# to its first cell.
proc read_model {path {header 0}} {
    set model {delays {} conditions {}}
    set pin ""
    set lines [split [read_text $path] \n]
    for {set at 0} {$at < [llength $lines]} {incr at} {
        set line [lindex $lines $at]
        if {[regexp {^\s*cell\s*\(} $line] && $header} break
        if {[regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} { dict set model name $name }
        if {[regexp {^\s*(nom_voltage|nom_temperature|nom_process)\s*:\s*([-0-9.eE+]+)} $line -> key value]} {
            dict set model $key [format %g $value]
        }
        regexp {^\s*default_operating_conditions\s*:\s*"?([^";\s]+)} $line -> default
        if {[regexp {^\s*operating_conditions\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> condition]} {
            dict set model conditions $condition {}
        }
        if {[info exists condition] && [regexp {^\s*(process|temperature|voltage)\s*:\s*([-0-9.eE+]+)} $line -> key value]} {
            dict set model conditions $condition $key [format %g $value]
        }
        if {[regexp {^\s*\}} $line]} { unset -nocomplain condition }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
        if {[regexp {^\s*timing\s*\(} $line]} { set related -; set type -; set early 0 }
        regexp {^\s*related_pin\s*:\s*"?([^";\s]+)} $line -> related
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        if {[regexp {^\s*sdf_cond\s*:} $line]} { set early 1 }
        if {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table] &&
            $type in {rising_edge min_clock_tree_path max_clock_tree_path}} {
            if {![regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} [lindex $lines [expr {$at + 1}]] -> value]} {
                error "$path: no values after line [expr {$at + 1}]"
            }
            dict set model delays [list $pin $related $type $early $table] $value
        }
    }
    if {[info exists default]} {
        dict set model default "$default [expr {[dict exists $model conditions $default] ? [dict get $model conditions $default] : "undefined"}]"
    }
    return $model
}

# The clock of every functional and scan port, and the resets, whose
# recovery is timed and whose removal is not
set clock_of {
    ring_*       clk_ring
    {scan_*\[8\]} clk_ring
    rst_ring_n   clk_ring
    smp_*        clk_core
    gain_*       clk_core
    sts_*        clk_core
    scan_in*     clk_core
    scan_out*    clk_core
    rst_core_n   clk_core
}
set interfaces {
    samples smp_*
    gain    gain_*
    status  sts_*
    ring    ring_*
    scan    {scan_in* scan_out*}
    resets  rst_*
    test    {scan_en scan_mode}
}
proc expected_arcs {name direction} {
    set clock ""
    foreach {pattern candidate} $::clock_of {
        if {[string match $pattern $name]} { set clock $candidate; break }
    }
    if {$clock eq ""} { return {} }
    if {[string match rst_* $name]} { return [list "setup $clock"] }
    if {$direction eq "output"} { return [list "clock-to-output $clock"] }
    return [list "hold $clock" "setup $clock"]
}
set kind_of {
    setup           setup
    recovery        setup
    hold            hold
    removal         hold
    "Reg Clk to Q"  clock-to-output
}

set corner_libs {SS LIB_SLOW TT LIB_TYPICAL FF LIB_FAST}
set models {}
foreach file $::env(VIEWS_LIBS) {
    set view [file rootname [file tail $file]]
    set corner [lindex [split $view _] end]
    if {[catch {read_liberty $file} error]} {
        judge lib/$view/read 0 $error
        continue
    }
    set cell [get_lib_cells -quiet $view/$top]
    if {![llength $cell]} {
        judge lib/$view/cell 0 "no cell $top in library $view"
        continue
    }

    # Corner against the kit's library
    if {![dict exists $corner_libs $corner]} {
        judge lib/$view/corner 0 "no corner $corner in the kit"
        continue
    }
    if {[catch {
        set model [read_model $file]
        set kit   [read_model [lindex $::env([dict get $corner_libs $corner]) 0] 1]
    } error]} {
        judge lib/$view/corner 0 $error
        continue
    }
    dict set models $corner $model
    set wrong {}
    if {[dict get $model name] ne $view} { lappend wrong "library [dict get $model name]" }
    foreach key {nom_process nom_voltage nom_temperature default} {
        set have [expr {[dict exists $model $key] ? [dict get $model $key] : "none"}]
        set want [expr {[dict exists $kit $key] ? [dict get $kit $key] : "none"}]
        if {$have ne $want} { lappend wrong "$key {$have}, kit {$want}" }
    }
    if {[sta::LibertyLibrary_default_operating_conditions [sta::find_liberty $view]] eq "NULL"} {
        lappend wrong "the timer finds no default operating conditions"
    }
    judge lib/$view/corner [expr {![llength $wrong]}] [join $wrong {, }]

    # Ports, directions and buses
    set lib_ports {}
    set lib_buses {}
    set ports_of [$cell liberty_port_iterator]
    while {[$ports_of has_next]} {
        set port [$ports_of next]
        if {[$port is_pwr_gnd]} continue
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set lib_ports [get_name $member] [sta::liberty_port_direction $member]
                dict lappend lib_buses [get_name $port] [get_name $member]
            }
            $members finish
        } else {
            dict set lib_ports [get_name $port] [sta::liberty_port_direction $port]
        }
    }
    $ports_of finish
    set missing {}
    dict for {name direction} $ports {
        if {![dict exists $lib_ports $name] || [dict get $lib_ports $name] ne $direction} { lappend missing $name }
    }
    foreach name [dict keys $lib_ports] {
        if {![dict exists $ports $name]} { lappend missing $name }
    }
    judge lib/$view/ports [expr {![llength $missing]}] "ports missing, extra or turned: [some $missing]"

    set buses {}
    dict for {name direction} $ports {
        if {[regexp {^(.+)\[\d+\]$} $name -> base]} { dict lappend buses $base $name }
    }
    set wrong {}
    dict for {base bits} $buses {
        if {![dict exists $lib_buses $base] || [lsort [dict get $lib_buses $base]] ne [lsort $bits]} {
            lappend wrong "$base\[[llength $bits]\]"
        }
    }
    foreach base [dict keys $lib_buses] {
        if {![dict exists $buses $base]} { lappend wrong $base }
    }
    judge lib/$view/buses [expr {![llength $wrong]}] "buses whose width or bits differ: [some $wrong]"

    # Clock pins and their trees
    set trees {}
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] in {"min clock tree path" "max clock tree path"}} {
            dict set trees [get_name [$arcs to]] [$arcs role] 1
        }
    }
    foreach clock {clk_core clk_ring} {
        set pin [get_lib_pins -quiet $view/$top/$clock]
        judge lib/$view/clock/$clock [expr {[llength $pin] && [get_property $pin is_clock] &&
                                           [dict exists $trees $clock] && [dict size [dict get $trees $clock]] == 2}] \
            "not a clock pin with the minimum and maximum delay of its tree"
    }

    # Arcs by interface
    set arcs_of {}
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs from] eq "NULL" || [$arcs to] eq "NULL"} continue
        set from [get_name [$arcs from]]
        set to   [get_name [$arcs to]]
        set role [$arcs role]
        if {$from eq $to && $role in {width period}} continue
        if {[dict exists $kind_of $role]} {
            dict set arcs_of $to "[dict get $kind_of $role] $from" 1
        } else {
            dict set arcs_of $to "$role from $from" 1
        }
    }
    set clocks {clk_core clk_ring}
    foreach {interface patterns} $interfaces {
        set wrong {}
        dict for {name direction} $ports {
            if {$name in $clocks} continue
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set matched 1 }
            }
            if {!$matched} continue
            set want [lsort [expected_arcs $name $direction]]
            set have [expr {[dict exists $arcs_of $name] ? [lsort [dict keys [dict get $arcs_of $name]]] : {}}]
            foreach arc $want {
                if {$arc ni $have} { lappend wrong "$name lacks $arc" }
            }
            foreach arc $have {
                if {$arc ni $want} { lappend wrong "$name has $arc" }
            }
        }
        judge lib/$view/arcs/$interface [expr {![llength $wrong]}] [some $wrong]
    }
}

judge lib/corners [expr {[lsort [dict keys $models]] eq {FF SS TT}}] \
    "models read for {[dict keys $models]}, planned SS, TT and FF"

# Every clock-to-output and clock tree delay of the slow model lies above
# the typical one's, and every one of the fast model below it.
if {[dict exists $models TT]} {
    set typical [dict get $models TT delays]
    foreach {corner sign} {SS 1 FF -1} {
        if {![dict exists $models $corner]} continue
        set view ${top}_$corner
        set delays [dict get $models $corner delays]
        set wrong {}
        set compared 0
        dict for {key value} $delays {
            if {![dict exists $typical $key]} continue
            incr compared
            if {$sign * ($value - [dict get $typical $key]) <= 0} {
                lappend wrong "[lindex $key 0] [lindex $key 2] [lindex $key 4] $value against [dict get $typical $key] at TT"
            }
        }
        judge lib/$view/order [expr {$compared && ![llength $wrong]}] \
            "[llength $wrong] of $compared delays are not [expr {$sign > 0 ? "above" : "below"}] the typical model's: [some $wrong]"
    }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Read back
set sdc    $::env(VIEWS_SDC)
set mode   [file rootname [file tail $sdc]]
set source $::env(SDC_[string toupper $mode])
sta::redirect_string_begin
set code [catch {read_sdc $sdc} error]
set said [sta::redirect_string_end]
if {$code} {
    judge sdc/$mode/read 0 $error
    finish
}
set warnings [lsearch -all -inline -regexp [split $said \n] {(?i)warning|error}]
judge sdc/$mode/read [expr {![llength $warnings]}] [some $warnings]

set file [open $source]
set source_lines [split [read $file] \n]
close $file
set file [open $sdc]
set handed_lines [split [read $file] \n]
close $file

# Clocks at their ports
set wrong {}
set planned {}
foreach line $source_lines {
    if {![regexp {^\s*create_clock} $line]} continue
    if {![regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]\s*$} $line -> name period port]} {
        lappend wrong "unread line of $source: $line"
        continue
    }
    dict set planned $name [list $period $port]
}
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [lmap pin [$clock sources] { get_full_name $pin }]
    lappend clocks $name
    if {![dict exists $planned $name]} {
        lappend wrong "$name is not in $source"
        continue
    }
    lassign [dict get $planned $name] period port
    if {$sources ne $port || ![llength [get_ports -quiet $port]]} { lappend wrong "$name at {$sources}, planned at port $port" }
    if {abs([get_property $clock period] - $period) > 0.001} { lappend wrong "$name period [get_property $clock period], planned $period" }
}
foreach name [dict keys $planned] {
    if {$name ni $clocks} { lappend wrong "no clock $name" }
}
judge sdc/$mode/clocks [expr {[dict size $planned] && ![llength $wrong]}] [some $wrong]

# A port without an external delay passes as a clock, as a constant of
# the mode, or with a path that a bound of its own constrains.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set said [sta::redirect_string_end]
set clock_ports [lmap pin [concat {*}[lmap clock [all_clocks] { $clock sources }]] { get_full_name $pin }]
set loose {}
foreach line [split $said \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) \d+ (input|output) ports? missing set_(input|output)_delay\.$} $name]} continue
    if {![dict exists $ports $name]} {
        lappend loose "unread line: $name"
        continue
    }
    if {$name in $clock_ports} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} continue
    set from [expr {[dict get $ports $name] eq "input" ? "-from" : "-to"}]
    if {![llength [find_timing_paths $from [get_ports $name] -path_delay max -group_path_count 1]]} { lappend loose $name }
}
judge sdc/$mode/ports [expr {![llength $loose]}] "ports without a constraint: [some $loose]"

# Budgets and exceptions of constraints/, each exception under its reason
set references {}
foreach line $source_lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
        dict set references "{*}\$$name" "<$clock>"
    }
}
set handed [lmap line $handed_lines {
    regsub -all -- {-clock (\S+) -reference_pin \[get_pins \{[^{}]+\}\]} [string trim $line] {<\1>}
}]
set exception {^set_(max_delay|min_delay|false_path|multicycle_path|clock_groups)\s}
set lost_budgets {}
set lost_exceptions {}
foreach line $source_lines {
    set line [string trim $line]
    if {[regexp {^set_(input|output)_delay\s} $line]} {
        if {[string map $references $line] ni $handed} { lappend lost_budgets $line }
    } elseif {[regexp $exception $line]} {
        set at [lsearch -exact $handed $line]
        if {$at < 0} {
            lappend lost_exceptions $line
            continue
        }
        while {$at > 0 && [regexp $exception [lindex $handed $at]]} { incr at -1 }
        if {![regexp {^#\s*\S} [lindex $handed $at]]} { lappend lost_exceptions "$line (no reason above it)" }
    }
}
judge sdc/$mode/budgets [expr {![llength $lost_budgets]}] "budgets of $source lost or changed: [some $lost_budgets]"
judge sdc/$mode/exceptions [expr {![llength $lost_exceptions]}] "exceptions of $source lost or changed: [some $lost_exceptions]"

finish
