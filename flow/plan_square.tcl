# ----------------------------------------------------------------------
# plan_square.tcl    Outline, macros, pins and bands of the square core
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# A square of release 1.1's core area (22,245 um2): 2,762 sites by 552
# rows give 149.148 x 149.040 um, and with the 1.08 um margin a die of
# 22,878 um2.
set plan_sites 2762
set plan_rows  552

# ----------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------

# Data flows from south to north. Each band is as tall as its units'
# cells and macros need at 54% of the core width (areas of the 1.5:1
# plan), south to north:
#
#   band                     units                           area um2  by area um  height um
#   input band, trackers     u_band u_trk* u_dlc                614.9         7.6       15.1
#   filter band              u_buf_* u_lane* u_rot* u_coef     4373.0        54.3       56.0
#   FFTs, registers, ring    u_fft* u_regs u_ring              3501.1        43.5       44.0
#   accumulators             u_acc*                             970.8        12.1       13.0
#   decision, gain, status   u_dec u_gain u_sts u_clip_relay   1737.6        21.6       21.0
#
# The input band is raised to 56 rows (15.12 um), since the buffers above
# it must leave a channel that rows with taps can fill, and the filter band holds
# each lane's two 28 um buffers stacked. The accumulators (16.8 um) and
# the log (42 um) straddle the bands above them.
set input_top    15.12
set filter_top   71.0
set acc_bottom  115.0
set output_south 128.0

# The filter band spans the core's width, so the second set of M7 straps
# runs over all of it.
set filter_west 0.0
set filter_east [expr {$plan_sites * 0.054}]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's macros have every signal pin on their west edge in R0 and
# cannot turn by 90 degrees. Lane 0 (chains 0 and 1) lies west and lane 1
# east, mirrored about the vertical midline: each lane's even and odd
# buffers stand stacked against its outer edge and face the lane's
# multipliers across x, so the coefficient bank lies on the midline
# between the two arrays. The accumulators stand back to back on the
# midline, each facing its lane's logic, with the decision unit north of
# them.
#
# The log stands 25 um in from the east edge, its top on the top band's
# south edge, facing the gain and status strip east of it, so that the
# east pins keep clear of it and the decision unit's wires to the strip
# pass north of it. Against the north edge (north_east) it lay across
# those wires, which had only M6 to cross it on, and global routing
# overflowed over it; in the north-west corner (north_west) its address
# missed setup from the status unit and its clock missed the insertion
# limit. SQUARE_LOG takes either place for a trial.
set log_place [expr {[info exists ::env(SQUARE_LOG)] && $::env(SQUARE_LOG) ne "" ? $::env(SQUARE_LOG) : "east"}]

proc place_macros {macros} {
    global x0 y0 x1 y1 dbu core_width input_top filter_top acc_bottom buffer_top
    set centre [expr {$x0 + $core_width / 2}]
    set buffer_top 0.0
    foreach inst $macros {
        set master [$inst getMaster]
        set width  [expr {[$master getWidth]  / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set name   [$inst getName]
        set kind   [$master getName]

        if {[regexp {u_buf_([eo])([01])} $name -> parity lane]} {
            set y [expr {$y0 + $input_top + ($parity eq "e" ? 0.0 : ceil($height / 0.270) * 0.270)}]
            if {$lane == 0} {
                place_at $inst $x0 $y MY
            } else {
                place_at $inst [expr {$x1 - $width}] $y R0
            }
        } elseif {[regexp {u_acc([01])} $name -> lane]} {
            if {$lane == 0} {
                place_at $inst [expr {$centre - $width}] [expr {$y0 + $acc_bottom}] R0
            } else {
                place_at $inst $centre [expr {$y0 + $acc_bottom}] MY
            }
        } elseif {[regexp {u_log} $name]} {
            switch $::log_place {
                north_east { place_at $inst [expr {$x1 - 25.0 - $width}] [expr {$y1 - $height}] R0 }
                north_west { place_at $inst [expr {$x0 + 20.0}] [expr {$y1 - $height}] MY }
                east       { place_at $inst [expr {$x1 - 25.0 - $width}] [expr {$y0 + $::output_south - $height}] MY }
                default    { error "floorplan: no place planned for the log at $::log_place" }
            }
        } else {
            error "floorplan: no place planned for macro $name ($kind)"
        }
        if {[string match u_buf_* $name]} {
            set buffer_top [expr {max($buffer_top, [[$inst getBBox] yMax] / double($dbu))}]
        }
        puts [format "floorplan: %-22s %-18s %-4s at %.3f %.3f" $name $kind [$inst getOrient] \
                  [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# One chain's sample bits, I then Q then the overload flag
proc chain_ports {chain} {
    set names {}
    foreach {bus bits} {smp_i 12 smp_q 12} {
        for {set bit [expr {$chain * $bits}]} {$bit < ($chain + 1) * $bits} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    lappend names "smp_ovl\[$chain\]"
}

# Samples on the south edge, a quarter of it for each chain, chains 0 and
# 1 in the west half. Gain and status on the east edge north of the
# stacked buffers, 5 um clear of them, status below gain in proportion to
# their counts. The ring in the middle of the north edge, the core clock,
# reset and scan on the west edge above the buffers, clock and reset
# lowest, nearest the middle.
proc place_ports {} {
    global x0 x1 y1 margin core_width buffer_top
    set quarter [expr {$core_width / 4}]
    for {set chain 0} {$chain < 4} {incr chain} {
        set west [expr {$x0 + $chain * $quarter + 2.0}]
        set east [expr {$x0 + ($chain + 1) * $quarter - 2.0}]
        set_io_pin_constraint -group -order -pin_names [chain_ports $chain] -region bottom:$west-$east
    }
    set centre [expr {$x0 + $core_width / 2}]
    set_io_pin_constraint -pin_names smp_valid -region bottom:[expr {$centre - 1.0}]-[expr {$centre + 1.0}]

    set low  [expr {$buffer_top + 5.0}]
    set high [expr {$y1 + $margin - 5.0}]
    set status [port_names sts_*]
    set gain   [port_names gain_*]
    set split  [expr {$low + ($high - $low) * [llength $status] / double([llength $status] + [llength $gain])}]
    set_io_pin_constraint -pin_names $status -region right:$low-$split
    set_io_pin_constraint -pin_names $gain   -region right:$split-$high

    set ring_span "[expr {$centre - 20.0}]-[expr {$centre + 20.0}]"
    set_io_pin_constraint -pin_names [port_names {ring_in* ring_out* clk_ring rst_ring_n}] -region top:$ring_span

    set_io_pin_constraint -pin_names {clk_core rst_core_n} -region left:$low-[expr {$low + 4.0}]
    set_io_pin_constraint -pin_names [port_names scan_*] -region left:[expr {$low + 4.0}]-$high

    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
}

# ----------------------------------------------------------------------
# Edge bands
# ----------------------------------------------------------------------

# The input band along the south edge, and the gain and status registers
# in a strip along the east pins. The decision unit is left free: held to
# the top band it spread over the core's width, and the square drew 0.47
# mW more standard-cell power than release 1.5 (run signoff_square1).
proc hold_bands {} {
    global core_width core_height input_top filter_top
    hold_band input_band  {^u_(band|trk\d|dlc)\.} 0.0 $core_width 0.0 $input_top
    hold_band output_band {^u_(gain|sts)\.} [expr {$core_width - 25.0}] $core_width $filter_top $core_height
}

# ----------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------

# The edge of each port, for the checks of the floorplan and the abstract
set plan_shape square
set plan_pin_sides {
    smp_*      south
    gain_*     east
    sts_*      east
    ring_*     north
    clk_ring   north
    rst_ring_n north
    clk_core   west
    rst_core_n west
    scan_*     west
}
