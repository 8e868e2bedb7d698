# ----------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins and taps of duitama_agc
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/checks.tcl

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

# The core is fixed at 3,383 sites by 451 rows (54% of the frozen RTL's
# routed area), so later netlists do not move the macros, pins or grid.
set site_width  0.054
set row_height  0.270
set core_width  [expr {3383 * $site_width}]
set core_height [expr {451 * $row_height}]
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

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# Each region is as wide as its units' cells (with the 8.4% that the
# routed cells and taps grew over the scan netlist in run signoff_pass)
# and macros need at 54% of the core height, west to east:
#
#   region                   units                           cells um2  macros um2  width um
#   input band, trackers     u_band u_trk* u_dlc                 614.9         0      10.1
#   filter band              u_buf_* u_lane* u_rot* u_coef      3436.7       936.3    70.9
#   FFTs, registers, ring    u_fft* u_regs u_ring               3501.1         0      57.7
#   accumulators             u_acc*                              766.5       204.3    15.7
#   decision, gain, status   u_dec u_gain u_sts u_clip_relay    1386.5       351.1    28.2
#
# A unit's cells are its registers and the logic of their input cones
# back to the previous registers (shared logic split evenly), after the
# scan swap. The input band is widened to 15 um, because the even buffers
# must leave a channel that rows with taps can fill, and the filter band
# gives up those 4.9 um.
set filter_west  15.0
set filter_east  81.0
set acc_east    154.4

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

# The kit's macros have every signal pin on their west edge in R0. Lane 0
# (chains 0 and 1) lies north and lane 1 south, mirrored about the
# midline, so each south macro takes the vertical mirror of its twin.
# Even buffers face east and odd buffers west, both towards the lane's
# multipliers; each accumulator and the log face west, towards their
# logic. The log stands flush with the east edge: with a 15 um channel
# east of it, the output band's wires crossed over it on M6 alone and
# global routing overflowed there.
foreach inst $macros {
    set master [$inst getMaster]
    set width  [expr {[$master getWidth]  / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set name   [$inst getName]
    set kind   [$master getName]

    if {[regexp {u_buf_([eo])([01])} $name -> parity lane]} {
        if {$parity eq "e"} {
            set x [expr {$x0 + $filter_west}]
            set turn [expr {$lane == 0 ? "MY" : "R180"}]
        } else {
            set x [expr {$x0 + $filter_east - $width}]
            set turn [expr {$lane == 0 ? "R0" : "MX"}]
        }
        set y [expr {$lane == 0 ? $y1 - $height : $y0}]
        place_at $inst $x $y $turn
    } elseif {[regexp {u_acc([01])} $name -> lane]} {
        set x [expr {$x0 + $acc_east - $width}]
        set y [expr {$lane == 0 ? $y1 - $height : $y0}]
        place_at $inst $x $y [expr {$lane == 0 ? "R0" : "MX"}]
    } elseif {[regexp {u_log} $name]} {
        set x [expr {$x1 - $width}]
        place_at $inst $x [expr {$mid - $height / 2}] R0
        set log_y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
        set log_y1 [expr {[[$inst getBBox] yMax] / double($dbu)}]
    } else {
        error "floorplan: no place planned for macro $name ($kind)"
    }
    puts [format "floorplan: %-22s %-18s %-4s at %.3f %.3f" $name $kind [$inst getOrient] \
              [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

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

# Lane 0 ports sit in the north half of their edge and lane 1 ports in the
# south half, so each lane's pins face its own logic.
proc lane_ports {pattern bits_per_chain} {
    set north {}
    set south {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {[regexp {\[(\d+)\]$} $name -> bit]} {
            if {$bit / $bits_per_chain < 2} { lappend north $name } else { lappend south $name }
        } else {
            lappend north $name
        }
    }
    list $north $south
}

set north_half "[expr {$mid}]-[expr {$y1 + $margin}]"
set south_half "0-[expr {$mid}]"

set west_north {smp_valid}
set west_south {}
foreach {pattern bits} {smp_i* 12 smp_q* 12 smp_ovl* 1} {
    lassign [lane_ports $pattern $bits] north south
    lappend west_north {*}$north
    lappend west_south {*}$south
}
set east_north {gain_strobe sts_valid sts_ready sts_subch*}
set east_south {sts_occupancy*}
foreach {pattern bits} {gain_code* 7 sts_rssi* 8} {
    lassign [lane_ports $pattern $bits] north south
    lappend east_north {*}$north
    lappend east_south {*}$south
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# The ring node and the register file sit in the middle of the north edge.
set ring_span "[expr {$x0 + $core_width / 2 - 20.0}]-[expr {$x0 + $core_width / 2 + 20.0}]"

set_io_pin_constraint -pin_names [port_names $west_north] -region left:$north_half
set_io_pin_constraint -pin_names [port_names $west_south] -region left:$south_half
# The east pins keep 5 um clear of the log's span, where the macro
# closes M1 to M4 up to the edge.
set east_north_span "[expr {$log_y1 + 5.0}]-[expr {$y1 + $margin}]"
set east_south_span "0-[expr {$log_y0 - 5.0}]"
set_io_pin_constraint -pin_names [port_names $east_north] -region right:$east_north_span
set_io_pin_constraint -pin_names [port_names $east_south] -region right:$east_south_span
set_io_pin_constraint -pin_names [port_names {ring_in* ring_out* clk_ring rst_ring_n}] -region top:$ring_span
set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n scan_*}] -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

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
