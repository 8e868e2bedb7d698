# ----------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins and taps of duitama_agc
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/checks.tcl

# The outline, macro places and pin edges of the build (FLOORPLAN_PLAN)
source $::env(FLOORPLAN_PLAN)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_PNR)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Reset reach
# ----------------------------------------------------------------------

# With scan_mode held at 0 each reset pin must reach only the clear pins
# of its synchronizer.
check_reset_reach {rst_core_n rst_ring_n}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set site_width  0.054
set row_height  0.270
set core_width  [expr {$plan_sites * $site_width}]
set core_height [expr {$plan_rows * $row_height}]
set margin      1.080

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

set cell_area  0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2 before the scan swap" \
          $core_width $core_height $cell_area]

proc snap {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -orientation $orient \
        -location [list [snap $x $::site_width] [snap $y $::row_height]]
    $inst setPlacementStatus FIRM
}

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
set mid [expr {$margin + $core_height / 2}]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

place_macros $macros

# Keep the placer 2 um off every macro edge, room for the hold buffers
# that the pins need.
set halo 2.0
foreach inst $macros {
    set box [$inst getBBox]
    create_blockage -inst [$inst getName] -region [list \
        [expr {max($x0, [$box xMin] / double($dbu) - $halo)}] [expr {max($y0, [$box yMin] / double($dbu) - $halo)}] \
        [expr {min($x1, [$box xMax] / double($dbu) + $halo)}] [expr {min($y1, [$box yMax] / double($dbu) + $halo)}]]
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

place_ports

# A build that must drop in for an earlier layout (PIN_POSITIONS names
# that layout's abstract) puts every pin where the abstract has it, since
# the placer's choice within each span follows the netlist.
if {[info exists ::env(PIN_POSITIONS)] && $::env(PIN_POSITIONS) ne ""} {
    set lef [open $::env(PIN_POSITIONS)]
    set pin ""
    set layer ""
    set shapes {}
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> llx lly urx ury]} {
            dict set shapes $pin [list $layer $llx $lly $urx $ury]
        } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
            set pin ""
        }
    }
    close $lef
    set placed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $shapes $name]} {
            error "floorplan: $::env(PIN_POSITIONS) has no pin $name"
        }
        lassign [dict get $shapes $name] layer llx lly urx ury
        place_pin -pin_name $name -layer $layer -location [list [expr {($llx + $urx) / 2.0}] [expr {($lly + $ury) / 2.0}]] \
            -pin_size [list [expr {$urx - $llx}] [expr {$ury - $lly}]] -force_to_die_boundary
        incr placed
    }
    puts "floorplan: $placed pins placed as in $::env(PIN_POSITIONS)"
}

write_db $flow_dir/1_floorplan.odb
