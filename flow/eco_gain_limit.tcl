# ----------------------------------------------------------------------
# eco_gain_limit.tcl    GAIN write held to LIMIT, on the routed layout
# ----------------------------------------------------------------------

set corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl

set out_dir $::env(ECO_DIR)
read_db $::env(ECO_START).odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_PNR)

set db     [ord::get_db]
set block  [ord::get_db_block]
set prefix eco_limit

# Layers as in global routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------
# Timing of the write path
# ----------------------------------------------------------------------

# Cell names come as the database keeps them, brackets escaped.
proc cell_pin {name pin} {
    get_pins $name/$pin
}

proc read_wires {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
}

# Worst slack (ps) from the write data and the limits into the gain
# codes and the strobe, at one corner
proc path_slack {from delay corner} {
    set to [lmap name $::gain_regs {cell_pin $name D}]
    set worst inf
    foreach path [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc report_write_path {label} {
    set write  [lmap name $::write_regs {cell_pin $name CLK}]
    set limits [lmap name [concat $::gmin_regs $::gmax_regs] {cell_pin $name CLK}]
    foreach {group from} [list write $write limits $limits] {
        puts [format "eco_gain_limit: %-6s %-6s setup slow %7.1f ps, hold slow %7.1f ps, hold fast %7.1f ps" $label $group \
                  [path_slack $from max slow] [path_slack $from min slow] [path_slack $from min fast]]
    }
}

# ----------------------------------------------------------------------
# Registers by query
# ----------------------------------------------------------------------

# Register cells carry the RTL name, with escaped brackets, and a suffix
# of the mapped type.
set registers {}
set gain_regs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {u_*$*} $name]} continue
    set register [regsub {\$.*$} [string map {\\ {}} $name] {}]
    dict lappend registers $register $name
    if {[regexp {^u_gain\.(g_chain\[[0-3]\]\.code\[[0-6]\]|gain_strobe)$} $register]} {
        lappend gain_regs $name
    }
}
if {[llength $gain_regs] != 29} {
    error "eco_gain_limit: found [llength $gain_regs] gain code and strobe registers, not 29"
}

proc register_cell {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "eco_gain_limit: no single cell for the register $name"
    }
    lindex [dict get $::registers $name] 0
}

# The GAIN write code is bits 6:0 of the captured write data.
set write_regs {}
set gmin_regs  {}
set gmax_regs  {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend write_regs [register_cell "u_regs.cap_data\[$bit\]"]
    lappend gmin_regs  [register_cell "u_regs.cfg_gmin\[$bit\]"]
    lappend gmax_regs  [register_cell "u_regs.cfg_gmax\[$bit\]"]
}

# Scan flops have only the inverted output.
proc inverted_output {name} {
    set iterm [[$::block findInst $name] findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_gain_limit: $name has no QN net"
    }
    return [$iterm getNet]
}

read_wires $::env(ECO_START).spef
report_write_path before

# ----------------------------------------------------------------------
# Loads of the write code in the gain control
# ----------------------------------------------------------------------

# Ends of the timing paths through a pin, by instance name
proc fanout_ends {inst pin} {
    lsort -unique [lmap end [get_fanout -from [cell_pin $inst $pin] -endpoints_only -flat] {
        regsub {/[^/]*$} [get_full_name $end] {}
    }]
}

proc gain_ends {ends} {
    llength [lsearch -all -glob $ends {u_gain.*}]
}

# Walks the buffer and inverter tree of one code bit from the register's
# QN net. A logic pin whose paths all end in the gain control moves to
# the limited code, of the polarity that it sees now. A buffer or
# inverter whose paths end there alone is left without loads, and goes.
# A logic cell that feeds both the gain control and other registers
# cannot be split here.
proc gain_loads {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
        set ends   [fanout_ends [$inst getName] [[$iterm getMTerm] getName]]
        set gain   [gain_ends $ends]
        if {$gain == 0} continue
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set next [[$inst findITerm Y] getNet]
            set flip [string match INV* $master]
            lappend found {*}[gain_loads $next [expr {$inverted ^ $flip}]]
            if {$gain == [llength $ends]} {
                lappend ::unused_cells $inst
            }
        } elseif {$gain == [llength $ends]} {
            lappend found [list $iterm $inverted]
        } else {
            error "eco_gain_limit: $pin feeds [llength $ends] registers, $gain of them in the gain control"
        }
    }
    return $found
}

set moves {}
set unused_cells {}
set write_nets {}
for {set bit 0} {$bit < 7} {incr bit} {
    set net [inverted_output [lindex $write_regs $bit]]
    lappend write_nets $net
    set loads [gain_loads $net 1]
    if {![llength $loads]} {
        error "eco_gain_limit: no load of write code bit $bit in the gain control"
    }
    dict set moves $bit $loads
    puts "eco_gain_limit: write code bit $bit has [llength $loads] loads in the gain control"
}

# ----------------------------------------------------------------------
# Limit logic
# ----------------------------------------------------------------------

# Keep the net pins of the snapshot to find the nets that change.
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
set pins_before [net_pins]

set new_cells {}

# A new LVT cell and the new net on its output pin, both named after the
# function. The path from the limits through the strobe compare has
# about 60 ps to spare at SS, less than RVT cells would take.
proc gate {name cell inputs} {
    set master [$::db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "eco_gain_limit: no cell ${cell}_ASAP7_75t_L" }
    set inst [odb::dbInst_create $::block $master $::prefix.$name]
    set net  [odb::dbNet_create $::block $::prefix.${name}_y]
    [$inst findITerm Y] connect $net
    foreach {pin input} $inputs {
        [$inst findITerm $pin] connect $input
    }
    lappend ::new_cells [$inst getName]
    return $net
}

# Register values in both polarities: n* from QN, the rest inverted again
set bits {0 1 2 3 4 5 6}
foreach bit $bits {
    set nw($bit) [lindex $write_nets $bit]
    set na($bit) [inverted_output [lindex $gmin_regs $bit]]
    set nb($bit) [inverted_output [lindex $gmax_regs $bit]]
    set w($bit)  [gate w$bit INVx2 [list A $nw($bit)]]
    set a($bit)  [gate a$bit INVx2 [list A $na($bit)]]
    set b($bit)  [gate b$bit INVx2 [list A $nb($bit)]]
}

# x < y for seven bits. Bit i has y > x (y & ~x) and x == y; spans of
# two, four and seven bits follow with AO21 (higher span decides unless
# equal) and AND2.
proc less_than {name x_inv x_true y_true} {
    upvar $x_inv nx $x_true x $y_true y
    foreach bit {0 1 2 3 4 5 6} {
        set greater($bit) [gate ${name}_g$bit AND2x2 [list A $nx($bit) B $y($bit)]]
        if {$bit} {
            set equal($bit) [gate ${name}_e$bit XNOR2x2 [list A $x($bit) B $y($bit)]]
        }
    }
    foreach {high low} {6 5 4 3 2 1} {
        set g($high$low) [gate ${name}_g$high$low AO21x1 [list A1 $equal($high) A2 $greater($low) B $greater($high)]]
        set e($high$low) [gate ${name}_e$high$low AND2x2 [list A $equal($high) B $equal($low)]]
    }
    set g6543 [gate ${name}_g6543 AO21x1 [list A1 $e(65) A2 $g(43) B $g(65)]]
    set e6543 [gate ${name}_e6543 AND2x2 [list A $e(65) B $e(43)]]
    set g210  [gate ${name}_g210 AO21x1 [list A1 $e(21) A2 $greater(0) B $g(21)]]
    gate $name AO21x2 [list A1 $e6543 A2 $g210 B $g6543]
}

# The registers' QN nets take one inverter and at most two AND2 inputs
# more, because the window update's limit paths from them have about
# 60 ps to spare at SS.
set below   [less_than below   nw w a]
set above   [less_than above   nb b w]
set crossed [less_than crossed nb b a]

# gmax above the range, the lower limit below it (gmax where the limits
# cross), else the written code. Above and below are both true only
# when the limits cross, and both terms then give gmax.
set crossed_n [gate crossed_n INVx1 [list A $crossed]]
set inside    [gate inside NOR2x2 [list A $below B $above]]
foreach bit $bits {
    set lower($bit) [gate lower$bit AO22x1 [list A1 $crossed A2 $b($bit) B1 $crossed_n B2 $a($bit)]]
    set code($bit)  [gate code$bit AO222x2 [list A1 $above A2 $b($bit) B1 $below B2 $lower($bit) C1 $inside C2 $w($bit)]]
}

# ----------------------------------------------------------------------
# Moved loads
# ----------------------------------------------------------------------

set moved 0
foreach bit $bits {
    set inverted_loads [lsearch -all -inline -index 1 [dict get $moves $bit] 1]
    if {[llength $inverted_loads]} {
        set code_n($bit) [gate code${bit}_n INVx2 [list A $code($bit)]]
    }
    foreach load [dict get $moves $bit] {
        lassign $load iterm inverted
        $iterm disconnect
        $iterm connect [expr {$inverted ? $code_n($bit) : $code($bit)}]
        incr moved
    }
}
puts "eco_gain_limit: [llength $new_cells] cells added, $moved pins moved to the limited code"

# Buffers and inverters that fed the gain control alone
foreach inst [lsort -unique $unused_cells] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] != 1} {
        error "eco_gain_limit: [$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
    puts "eco_gain_limit: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
global_connect

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The inverters of the register values start at their registers, and
# every other new cell at the mean of the placed pins on its nets, taken
# again twice so that cells between new cells follow them. Legalization
# then moves only new cells, into free sites near there.
proc pin_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lassign [$cell getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach name $new_cells {
    set inst [$block findInst $name]
    if {[regexp {\.[wab][0-6]$} $name]} {
        set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        $inst setLocation {*}[$driver getLocation]
        $inst setPlacementStatus PLACED
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach name $new_cells {
        set inst [$block findInst $name]
        set centre [pin_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach name $new_cells {
    if {![[$block findInst $name] isPlaced]} {
        error "eco_gain_limit: $name has no placed neighbour"
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "eco_gain_limit: placed %-22s %-18s at %7.3f %7.3f" $name [[$inst getMaster] getName] \
              [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

estimate_parasitics -placement
report_write_path placed

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# Nets whose pins changed: the new nets, the registers' outputs with a
# new load, and the nets that lost the moved pins
set changed {}
dict for {name names} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
        lappend changed [$block findNet $name]
    }
}
puts "eco_gain_limit: [llength $changed] nets changed"

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

global_route -start_incremental
destroy_wires $changed
global_route -end_incremental

set route_options [list -output_drc $out_dir/11_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
detailed_route {*}$route_options

set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
}
if {$open} {
    error "eco_gain_limit: $open nets have no wire"
}

# Each flavor's rows take fillers of the same implant, as in the flow.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

drt::check_drc -output_file $out_dir/11_drc.rpt
set markers [$block findMarkerCategory DRC]
if {$markers eq "NULL"} {
    error "eco_gain_limit: the rule check left no markers to count"
}
if {[$markers getMarkerCount]} {
    error "eco_gain_limit: [$markers getMarkerCount] rule violations, see $out_dir/11_drc.rpt"
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/11_gain_limit.spef
read_wires $out_dir/11_gain_limit.spef
report_write_path routed
report_corner_slacks $corners
report_checks -path_delay max -through [get_pins $prefix.code*/Y] -format end -group_path_count 40 -digits 1 > $out_dir/11_write_path.rpt
report_checks -path_delay max -through [get_pins $prefix.code*/Y] -digits 1 >> $out_dir/11_write_path.rpt
report_checks -path_delay min -through [get_pins $prefix.code*/Y] -scenes fast -digits 1 >> $out_dir/11_write_path.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/11_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/11_hold.rpt
puts "antenna: [check_antennas -report_file $out_dir/11_antenna.rpt] nets over the rules"
report_design_area

write_db      $out_dir/11_gain_limit.odb
write_def     $out_dir/11_gain_limit.def
write_verilog $out_dir/11_gain_limit.v
