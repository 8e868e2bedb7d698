# ----------------------------------------------------------------------
# cts.tcl    Clock trees and the repair behind them
# ----------------------------------------------------------------------

set corners {slow fast}
source flow/setup.tcl
source flow/checks.tcl
open_stage 6_detail

set block [ord::get_db_block]
set db    [ord::get_db]

# Legalization keeps every cell that is not of a band's group out of the
# band. Once the bands have placed their units, a build may release them
# (CTS_RELEASE_BANDS), so that the tree's buffers and later repairs can
# stand by their loads. On the square outline the buffers of the tree
# stood on the edges of both bands, and a gated subtree of the status
# unit crossed the RSSI log twice.
if {[info exists ::env(CTS_RELEASE_BANDS)] && $::env(CTS_RELEASE_BANDS) ne ""} {
    set released {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        lappend released [format "%s (%d cells)" [$group getName] [llength [$group getInsts]]]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} { odb::dbRegion_destroy $region }
    }
    puts "cts: bands released: [join $released {, }]"
}

# ----------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------

# The tree and the clock gates take the grade's clock flavor (CLOCK_VT,
# LVT in both grades), because an RVT tree with its gates comes to about
# 380 ps on this outline, over the 350 ps limit.
set clock_vt $::env(CLOCK_VT)
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx\d+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> gate flavor] && $flavor ne $clock_vt} {
        $inst swapMaster [$db findMaster ${gate}_ASAP7_75t_$clock_vt]
    }
}

# The kit's estimate prices clock wires at 51 ohm/um, and the tree is
# routed on M5 at 19.
set_wire_rc -clock -layer M5

proc drives_block {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

# A build may move each clock gate to the middle of the registers that it
# drives (CLOCK_GATE_PLACE), so that the gated branch is short; the
# legalization behind the port buffers puts it on a row.
if {[info exists ::env(CLOCK_GATE_PLACE)] && $::env(CLOCK_GATE_PLACE) ne ""} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL" || [drives_block $net]} continue
        set sum_x 0
        set sum_y 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
        if {!$sinks} continue
        $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        incr moved
    }
    puts "cts: $moved clock gates moved to the middle of their registers"
}

# ----------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------

# Where the RTL gates a macro clock pin, the gate drives the pin through
# a leaf of the tree's own size, and both stand beside the pin. The gate
# is taken off the clock before the tree and hung on it after, one stage
# above the register leaf nearest to the pin, so that the pin is clocked
# with the registers that write the macro and read it.
set dbu        [$block getDbUnitsPerMicron]
set leaf_cell  BUFx12_ASAP7_75t_$clock_vt
set root_nets  [lmap port {clk_core clk_ring} {[$block findBTerm $port] getNet}]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_iterm [$inst findITerm CLK]
    set root [$clock_iterm getNet]
    set gated [[$inst findITerm GCLK] getNet]
    if {$root ni $root_nets || $gated eq "NULL" || ![drives_block $gated]} continue
    set pins {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![[[$iterm getInst] getMaster] isBlock]} {
            error "cts: [$inst getName] drives [[$iterm getInst] getName] beside a macro clock pin"
        }
        lappend pins $iterm
    }

    # Leaf between the gate and the pin
    set pin [lindex $pins 0]
    set name "clkleaf_[string map {. _ / _} [$inst getName]]"
    set leaf [odb::dbInst_create $block [$db findMaster $leaf_cell] $name]
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    $gated setSigType CLOCK
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $gated
    [$leaf findITerm Y] connect $leaf_net

    # Both cells on the pin's side of the macro, at the pin's height, the
    # gate a little further out; legalization puts them on rows.
    lassign [$pin getAvgXY] found pin_x pin_y
    set macro_box [[$pin getInst] getBBox]
    set outward [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
    set edge_x  [expr {$outward < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
    $leaf setLocation [expr {$edge_x + $outward * 2 * $dbu}] $pin_y
    $leaf setPlacementStatus PLACED
    $inst setLocation [expr {$edge_x + $outward * 4 * $dbu}] $pin_y
    $inst setPlacementStatus PLACED

    $clock_iterm disconnect
    lappend macro_gates $inst $root $pin
    puts [format "cts: %s beside %s/%s through %s" [$inst getName] [[$pin getInst] getName] \
              [[$pin getMTerm] getName] $name]
}
global_connect

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every port that switches meets a buffer before any logic, so the
# outside load and driver see one cell; repair took only the ports whose
# nets broke a limit.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------
# Macros off the tree
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them
# well before their registers and costs hold buffers on every input. Their
# clock pins are taken off before the tree and hung on its register leaves
# after it.
set clock_nets {}
foreach port {clk_core clk_ring} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net in $clock_nets} {
            lappend macro_pins $iterm $net
            $iterm disconnect
        }
    }
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# The skew bound keeps the port registers within 30 ps of the mean
# arrival, which the port budgets count from.
# A build may give the tree smaller buffers to pick from (CTS_BUFFERS)
# and larger sink clusters (CTS_CLUSTER_SIZE registers, CTS_CLUSTER_SPAN
# um), which spend less power on the tree.
set tree_buffer  BUFx12_ASAP7_75t_$clock_vt
set tree_buffers $tree_buffer
set cluster_args {}
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} {
    set tree_buffers [lmap name $::env(CTS_BUFFERS) {string cat $name _ASAP7_75t_ $clock_vt}]
}
if {[info exists ::env(CTS_CLUSTER_SIZE)] && $::env(CTS_CLUSTER_SIZE) ne ""} {
    lappend cluster_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {[info exists ::env(CTS_CLUSTER_SPAN)] && $::env(CTS_CLUSTER_SPAN) ne ""} {
    lappend cluster_args -sink_clustering_max_diameter $::env(CTS_CLUSTER_SPAN)
}
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffers -max_skew 30 {*}$cluster_args
report_cts -out_file $flow_dir/7_cts.rpt


# Each macro gets a leaf buffer of its own, of the root's size, driven
# from the parent of the register leaf of its clock nearest to its pins,
# so that it is clocked with its registers and not behind a full leaf,
# whatever size that leaf's buffer has. The buffer stands halfway
# between that leaf and the pins, which splits a long wire between two
# stages. The leaves are reached from the root through tree buffers alone.
proc register_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set dbu [$block getDbUnitsPerMicron]
set macro_leaves {}
foreach {iterm root} $macro_pins {
    dict lappend macro_leaves [list [$iterm getInst] $root] $iterm
}
dict for {key iterms} $macro_leaves {
    lassign $key inst root
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach net [register_leaves $root] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [[$driver findITerm Y] getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf of [$root getName] for [$inst getName]"
    }
    set name "clkbuf_macro_[string map {. _} [$inst getName]]"
    set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] $name]
    lassign [$best getLocation] leaf_x leaf_y
    $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    global_connect
    puts [format "cts: %s clocked by %s off the parent of %s, %.1f um from its pins" [$inst getName] $name \
              [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Each macro gate takes the clock from the net that drives the parent of
# the register leaf nearest to its pin, since the gate and its leaf make
# two stages where the register leaf and its parent make two.
foreach {inst root pin} $macro_gates {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach net [register_leaves $root] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [[$driver findITerm Y] getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf of [$root getName] for [$inst getName]"
    }
    set parent [net_driver [[$best findITerm A] getNet]]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
        set source [[$best findITerm A] getNet]
    } else {
        set source [[$parent findITerm A] getNet]
    }
    [$inst findITerm CLK] connect $source
    puts [format "cts: %s clocked from %s, above the leaf %s %.1f um from its pin" [$inst getName] \
              [$source getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Clock cells held
# ----------------------------------------------------------------------

# Where the grade holds the clock flavor (CLOCK_VT_KEEP), every cell that
# drives a clock net from here on, tree buffers and clock gates, is kept
# from the repairs, which would otherwise resize it among all flavors.
# Clock gates of other flavors are also out of the repairs' choice by the
# grade's list of cells not to use.
if {$::env(CLOCK_VT_KEEP) ne ""} {
    set held 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "cts: $held clock cells held from the repairs"
}

# ----------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Hold repair also takes the shift paths: with scan_en free, every scan
# input is timed against its clock at both corners.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------
# Port registers behind the tree
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival, and the tree bounds only the
# spread of its leaves, so a port's registers can be clocked well before
# the mean and lose that time from the port's budget. A build may name
# input ports (PORT_ALIGN) whose capture registers must be clocked no
# earlier than PORT_ALIGN_MARGIN ps before the mean: each leaf that
# clocks such registers earlier feeds them through a buffer of its own.
proc capture_registers {port} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm $port] getNet]]
    set seen {}
    set registers {}
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {![string match ICG* [$master getName]]} { dict set registers [$inst getName] 1 }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    dict keys $registers
}

if {[info exists ::env(PORT_ALIGN)] && $::env(PORT_ALIGN) ne ""} {
    estimate_parasitics -placement
    # The mean over the clk_core registers: the ring node's run on clk_ring,
    # and the spare flops' clock pins are tied low.
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        if {![[$inst getMaster] isSequential] || [string match u_ring.* [$inst getName]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} { lappend arrivals $arrival }
    }
    set mean  [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set limit [expr {$mean - $::env(PORT_ALIGN_MARGIN)}]
    set leaves {}
    foreach port $::env(PORT_ALIGN) {
        set early 0
        set registers [capture_registers $port]
        foreach name $registers {
            set pin [get_pins $name/CLK]
            if {[get_property $pin arrival_max_rise] >= $limit} continue
            dict lappend leaves [[[$block findInst $name] findITerm CLK] getNet] $name
            incr early
        }
        puts [format "cts: %s captured by %d registers, %d clocked over %s ps before the mean of %.1f ps" \
                  $port [llength $registers] $early $::env(PORT_ALIGN_MARGIN) $mean]
    }
    set index 0
    dict for {net names} $leaves {
        set x 0
        set y 0
        foreach name $names {
            lassign [[$block findInst $name] getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {$x / double([llength $names]) / $dbu}] [expr {$y / double([llength $names]) / $dbu}]]
        insert_buffer -load_pins [lmap name $names { get_pins $name/CLK }] -buffer_cell BUFx4f_ASAP7_75t_$clock_vt \
            -location $location -buffer_name port_align_$index -net_name port_align_net_$index
        set buffer [$block findInst port_align_$index]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        if {$::env(CLOCK_VT_KEEP) ne ""} { $buffer setDoNotTouch 1 }
        puts "cts: [llength $names] registers of [$net getName] behind port_align_$index"
        incr index
    }
    detailed_placement
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap
recover_power
repair_timing -hold -hold_margin 4
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slacks $corners
report_checks -path_delay max -group_path_count 5 -digits 1 > $flow_dir/7_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $flow_dir/7_hold.rpt
report_clock_skew -digits 1
report_insertion clk_core slow 350
report_insertion clk_ring slow 0
report_design_area
check_spares

write_db  $flow_dir/7_cts.odb
write_def $flow_dir/7_cts.def
