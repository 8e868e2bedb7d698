# ----------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement and scan stitching
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/checks.tcl
open_stage 3_scan

check_macros
check_supplies

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Edge bands
# ----------------------------------------------------------------------

# The registers whose names match, and the logic of their input cones back
# to the previous registers, are held between x0 and x1 (um from the
# core's west edge) over the full height, or between y0 and y1 where a
# band runs along x. Synthesis keeps only register
# names, so the cones stand in for each unit's logic. The regions are
# inclusive, so repair buffers may still use their rows.
proc hold_band {name pattern x0 x1 {y0 ""} {y1 ""}} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set low  [expr {$y0 eq "" ? [$core yMin] : [$core yMin] + round($y0 * $dbu)}]
    set high [expr {$y1 eq "" ? [$core yMax] : [$core yMin] + round($y1 * $dbu)}]
    odb::dbBox_create $region [expr {[$core xMin] + round($x0 * $dbu)}] $low \
        [expr {[$core xMin] + round($x1 * $dbu)}] $high
    set group [odb::dbGroup_create $region $name]

    set queue {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            lappend queue $inst
        }
    }
    set registers [llength $queue]
    set cells 0
    while {[llength $queue]} {
        set inst  [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach source [[$iterm getNet] getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                set master [$driver getMaster]
                if {[$master isBlock] || [$master isSequential] || [$driver getGroup] ne "NULL"} continue
                $group addInst $driver
                lappend queue $driver
                incr cells
            }
        }
    }
    puts "global_place: $registers registers and $cells cells of their cones held to $name"
}

# Without the bands the placer drew the port registers deep into the
# core, because the sample inputs have over 500 ps to spare. The ring node
# and the register file are left free, because held to the north edge they
# drew the coefficient bank off the midline.
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
source $::env(FLOORPLAN_PLAN)
hold_bands

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Aim the density 10 points above the cells' share of the free rows, so
# the placer spreads the logic over its bands without crowding the
# multiplier arrays. A build may set another margin (PLACE_DENSITY_MARGIN)
# to pack the logic closer, which shortens its wires.
set cell_area 0.0
set row_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set density_margin 0.10
if {[info exists ::env(PLACE_DENSITY_MARGIN)] && $::env(PLACE_DENSITY_MARGIN) ne ""} {
    set density_margin $::env(PLACE_DENSITY_MARGIN)
}
set density [expr {min(0.90, $cell_area / $row_area + $density_margin)}]
puts [format "global_place: cells %.1f um2 in rows of %.1f um2, density %.2f" $cell_area $row_area $density]

global_placement -timing_driven -routability_driven -density $density

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Eight chains of nearly equal length on clk_core and one on clk_ring, so
# no chain crosses a domain. The flops are taken in a snake over columns
# of the core, up one column and down the next, and the snake is cut into
# chains of equal length. A synchronizer's first stage is moved to just
# before its second stage, so that its output feeds that flop alone and no
# chain ends on it.
set column_width [expr {[$core dx] / double($dbu) / 32}]

proc snake_order {flops} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set x0    [[$block getCoreArea] xMin]
    set keyed {}
    foreach name $flops {
        lassign [[$block findInst $name] getLocation] x y
        set column [expr {int(($x - $x0) / double($dbu) / $::column_width)}]
        set along  [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $name]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc chain_order {flops} {
    set block [ord::get_db_block]
    set held {}
    foreach name $flops {
        if {![string match *sync*meta* $name]} continue
        set partner [next_flop [[[$block findInst $name] findITerm QN] getNet]]
        if {$partner eq ""} { error "scan: synchronizer stage $name drives no flop" }
        dict set held $partner $name
    }
    set order {}
    foreach name [snake_order $flops] {
        if {$name in [dict values $held]} continue
        if {[dict exists $held $name]} { lappend order [dict get $held $name] }
        lappend order $name
    }
    return $order
}

# The flop whose D a net reaches, directly or through one inverter.
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D"} { return [$inst getName] }
        if {[string match INV* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            foreach load [$out getITerms] {
                if {[[$load getMTerm] getName] eq "D"} { return [[$load getInst] getName] }
            }
        }
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $name]
    set net   [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc stitch {index flops} {
    set block [ord::get_db_block]
    set net [port_net "scan_in\[$index\]"]
    foreach name $flops {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # The RTL ties each scan output low behind a buffer or a tie cell; the
    # last flop of the chain takes the place of that constant.
    set port  [$block findBTerm "scan_out\[$index\]"]
    set tied  [$port getNet]
    set driver ""
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set old $tied
        $port disconnect
        $port connect $net
    }
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
    puts "scan: chain $index has [llength $flops] flops"
}

proc scan_flops {clock} {
    lmap cell [all_registers -clock $clock -edge_triggered -cells] {
        set name [get_full_name $cell]
        set master [[[ord::get_db_block] findInst $name] getMaster]
        if {![string match SDFH* [$master getName]]} continue
        set name
    }
}

set core_chains 8
set core_flops [chain_order [scan_flops clk_core]]
set ring_flops [chain_order [scan_flops clk_ring]]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set next [expr {([llength $core_flops] * ($chain + 1)) / $core_chains}]
    if {[string match *sync*meta* [lindex $core_flops [expr {$next - 1}]]]} { incr next }
    stitch $chain [lrange $core_flops $first [expr {$next - 1}]]
    set first $next
}
stitch $core_chains $ring_flops

# Scan inputs stay open until the chains are stitched, so the timing of
# every endpoint is judged only now.
check_constrained $flow_dir/4_unconstrained.rpt

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# A build with spare cells (SPARE_COLUMNS, SPARE_ROWS) gets them here,
# after the chains, so that every later stage legalizes, times and fills
# around them. Its revision cells (REVISION_CELLS) are placed in pairs.
if {[info exists ::env(SPARE_COLUMNS)] && $::env(SPARE_COLUMNS) ne ""} {
    source flow/spare_cells.tcl
    insert_spare_cells
    if {[info exists ::env(REVISION_CELLS)] && $::env(REVISION_CELLS) ne ""} {
        place_revision_cells
    }
    check_spare_cells
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $flow_dir/4_global.odb
write_verilog $flow_dir/4_global.v
write_def     $flow_dir/4_global.def
