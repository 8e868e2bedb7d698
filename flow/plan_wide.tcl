# ----------------------------------------------------------------------
# plan_wide.tcl    Outline, macros, pins and bands of the 1.5:1 core
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The core is fixed at 3,383 sites by 451 rows (54% of the frozen RTL's
# routed area), so later netlists do not move the macros, pins or grid.
set plan_sites 3383
set plan_rows  451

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
proc place_macros {macros} {
    global x0 y0 x1 y1 mid dbu filter_west filter_east acc_east log_y0 log_y1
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
}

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

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

proc place_ports {} {
    global x0 y1 mid margin core_width log_y0 log_y1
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
}

# ----------------------------------------------------------------------
# Edge bands
# ----------------------------------------------------------------------

# The input band along the west edge, the output band along the east
proc hold_bands {} {
    hold_band input_band  {^u_(band|trk\d|dlc)\.} 0.0 15.0
    hold_band output_band {^u_(dec|gain|sts)\.} 154.4 $::core_width
}

# ----------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------

# The edge of each port, for the checks of the floorplan and the abstract
set plan_shape wide
set plan_pin_sides {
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
