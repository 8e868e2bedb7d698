# ----------------------------------------------------------------------
# spare_cells.tcl    Spare cell clusters and revision cell pairs
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Kit of a cluster
# ----------------------------------------------------------------------

# Name, master and line of each cell, bottom line first, all LVT. Both
# lines come to about 3.2 um, so a cluster takes about 3.2 by 0.54 um.
set spare_kit {
    flop    SDFHx1   0
    xor2    XOR2x1   0
    aoi22   AOI22x1  0
    oai22   OAI22x1  0
    tiehi   TIEHIx1  0
    nand2_0 NAND2x1  1
    nand2_1 NAND2x1  1
    nor2_0  NOR2x1   1
    nor2_1  NOR2x1   1
    inv_0   INVx1    1
    inv_1   INVx2    1
    aoi21   AOI21x1  1
    oai21   OAI21x1  1
    buf     BUFx4    1
    tielo   TIELOx1  1
}

proc spare_master {kind} {
    set name ${kind}_ASAP7_75t_L
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare: no master $name"
    }
    foreach pattern $::env(DONT_USE_PNR) {
        if {[string match $pattern $name]} {
            error "spare: $name is barred by $pattern"
        }
    }
    return $master
}

proc spare_grid {} {
    list $::env(SPARE_COLUMNS) $::env(SPARE_ROWS)
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

# Whether a cluster of the half extents (dbu) around a point lies in the
# core and clear of every halo
proc cluster_clear {x y half_x half_y halos} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [expr {$x - $half_x}]
    set x1 [expr {$x + $half_x}]
    set y0 [expr {$y - $half_y}]
    set y1 [expr {$y + $half_y}]
    if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
        return 0
    }
    foreach halo $halos {
        lassign $halo hx0 hy0 hx1 hy1
        if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} { return 0 }
    }
    return 1
}

# A point whose cluster would reach into a halo moves to the nearest
# place beside that halo, to its left, right, bottom or top.
proc clear_point {x y half_x half_y halos} {
    if {[cluster_clear $x $y $half_x $half_y $halos]} { return [list $x $y] }
    set best {}
    set best_distance inf
    foreach halo $halos {
        lassign $halo hx0 hy0 hx1 hy1
        foreach {cx cy} [list [expr {$hx0 - $half_x}] $y [expr {$hx1 + $half_x}] $y \
                             $x [expr {$hy0 - $half_y}] $x [expr {$hy1 + $half_y}]] {
            if {![cluster_clear $cx $cy $half_x $half_y $halos]} continue
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$distance < $best_distance} {
                set best [list $cx $cy]
                set best_distance $distance
            }
        }
    }
    if {![llength $best]} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        error [format "spare: no place beside the halos for the point at %.2f %.2f" \
                   [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return $best
}

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

# Each cluster stands at the middle of its tile of a columns by rows
# division of the core, so the outer tiles end on the core edges, and
# the macro halos are the floorplan's placement blockages. Every input
# of a cluster joins its TIELO net, so the TIEHI stays free for an ECO,
# and every output stays open. The cells are PLACED, for detailed
# placement to legalize, and every cell and tie net is kept from the
# repairs by dont_touch. The flop is held as well: without dont_touch,
# setup repair swapped it to RVT, and the tree builder leaves it alone,
# because its clock pin is tied low.
proc insert_spare_cells {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set site  [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]

    set widths {0 0}
    foreach {cell kind line} $::spare_kit {
        lset widths $line [expr {[lindex $widths $line] + [[spare_master $kind] getWidth]}]
    }
    set half_x [expr {[tcl::mathfunc::max {*}$widths] / 2}]
    set half_y $row_height

    set halos {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set row_y0 inf
    set row_y1 -inf
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set row_y0 [expr {min($row_y0, $y)}]
        set row_y1 [expr {max($row_y1, $y)}]
        dict set orients $y [$row getOrient]
    }

    lassign [spare_grid] columns rows
    set pitch_x [expr {[$core dx] / double($columns)}]
    set pitch_y [expr {[$core dy] / double($rows)}]
    puts [format "spare: %d by %d clusters, pitch %.2f by %.2f um" $columns $rows \
              [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

    set kept  {}
    set moved 0
    set area  0
    set cells 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
            set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
            lassign [clear_point $x $y $half_x $half_y $halos] cx cy
            if {$cx != $x || $cy != $y} {
                incr moved
                puts [format "spare: cluster %d %d moved %.2f um off a halo" $column $row \
                          [expr {hypot($cx - $x, $cy - $y) / $dbu}]]
            }

            # Bottom line on a row, left end on a site
            set base [expr {$row_y0 + round(($cy - $half_y - $row_y0) / double($row_height)) * $row_height}]
            set base [expr {max($row_y0, min($base, $row_y1 - $row_height))}]
            set left [expr {[$core xMin] + round(($cx - $half_x - [$core xMin]) / double($site_width)) * $site_width}]

            # A cluster inside a placement region joins the region's group,
            # since legalization keeps every other cell out of the region.
            set group NULL
            foreach candidate [$block getGroups] {
                set region [$candidate getRegion]
                if {$region eq "NULL"} continue
                foreach box [$region getBoundaries] {
                    if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
                        set group $candidate
                    }
                }
            }

            set prefix spare_${column}_${row}
            set high [odb::dbNet_create $block ${prefix}_high]
            set low  [odb::dbNet_create $block ${prefix}_low]
            lappend kept $high $low
            set next [list $left $left]
            foreach {cell kind line} $::spare_kit {
                set master [spare_master $kind]
                set inst [odb::dbInst_create $block $master ${prefix}_$cell]
                set line_y [expr {$base + $line * $row_height}]
                $inst setOrient [dict get $orients $line_y]
                $inst setLocation [lindex $next $line] $line_y
                $inst setPlacementStatus PLACED
                lset next $line [expr {[lindex $next $line] + [$master getWidth]}]

                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                    if {$cell eq "tiehi"} {
                        $iterm connect $high
                    } elseif {$cell eq "tielo" || [$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                if {$group ne "NULL"} { $group addInst $inst }
                lappend kept $inst
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                incr cells
            }
        }
    }

    # The tool refuses new connections to objects under dont_touch, so it
    # is set once the supplies are joined.
    global_connect
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts [format "spare: %d clusters, %d cells, %.1f um2, %d clusters moved off a halo" \
              [expr {$columns * $rows}] $cells [expr {$area / double($dbu * $dbu)}] $moved]
}

# ----------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------

proc loaded_net {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return $net }
    }
    return ""
}

# Pairs of REVISION_CELLS (patterns of instance names), by all but the
# last part of the name, as the loaded and the unloaded cell
proc revision_pairs {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::env(REVISION_CELLS) {
            if {[string match $pattern [$inst getName]]} {
                dict lappend found [regsub {\.[^.]+$} [$inst getName] {}] $inst
                break
            }
        }
    }
    if {![dict size $found]} {
        error "revision: no instance matches $::env(REVISION_CELLS)"
    }
    set pairs {}
    dict for {name insts} $found {
        set loaded {}
        set unloaded {}
        foreach inst $insts {
            if {[loaded_net $inst] ne ""} { lappend loaded $inst } else { lappend unloaded $inst }
        }
        if {[llength $loaded] != 1 || [llength $unloaded] != 1} {
            error "revision: $name has [llength $loaded] loaded and [llength $unloaded] unloaded cells, not one of each"
        }
        lappend pairs $name [concat $loaded $unloaded]
    }
    return $pairs
}

# Spans of the fixed cells, by row height
proc fixed_spans {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        dict lappend found [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $found
}

proc span_free {spans y x0 x1} {
    if {![dict exists $spans $y]} { return 1 }
    foreach span [dict get $spans $y] {
        lassign $span fx0 fx1
        if {$x0 < $fx1 && $x1 > $fx0} { return 0 }
    }
    return 1
}

# Left end, height and orientation of the free span of the width nearest
# to a point, on the row segments nearest to it
proc free_span {spans x y width} {
    set block [ord::get_db_block]
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] >= $width} { lappend segments [list [expr {abs([$box yMin] - $y)}] $row] }
    }
    foreach entry [lsort -integer -index 0 $segments] {
        set row  [lindex $entry 1]
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
        set start [expr {max([$box xMin], min($start, [$box xMax] - $width))}]
        for {set shift 0} {$shift * $site <= [$box dx]} {incr shift} {
            foreach x0 [list [expr {$start + $shift * $site}] [expr {$start - $shift * $site}]] {
                if {$x0 < [$box xMin] || $x0 + $width > [$box xMax]} continue
                if {[span_free $spans [$box yMin] $x0 [expr {$x0 + $width}]]} {
                    return [list $x0 [$box yMin] [$row getOrient]]
                }
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    error [format "revision: no free span for a pair near %.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Each pair stands side by side: the loaded cell on the free sites
# nearest to where global placement put it, the unloaded one against its
# right edge. Both are FIRM, so no legalization parts them, and both
# cells and the loaded net are under dont_touch.
proc place_revision_cells {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set spans [fixed_spans]
    foreach {name pair} [revision_pairs] {
        lassign $pair loaded unloaded
        set loaded_width [[$loaded getMaster] getWidth]
        set width [expr {$loaded_width + [[$unloaded getMaster] getWidth]}]
        lassign [$loaded getLocation] x y
        lassign [free_span $spans $x $y $width] x0 y0 orient
        foreach {inst left} [list $loaded $x0 $unloaded [expr {$x0 + $loaded_width}]] {
            $inst setOrient $orient
            $inst setLocation $left $y0
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
        }
        [loaded_net $loaded] setDoNotTouch 1
        dict lappend spans $y0 [list $x0 [expr {$x0 + $width}]]
        puts [format "revision: %s and %s side by side at %.3f %.3f" [$loaded getName] [$unloaded getName] \
                  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    }
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# Net of an output pin that has no other pin, or none
proc open_output {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}
}

# Every cluster complete, tied and open, every pair side by side. Stops
# the stage on the first fault, and gives the counts, the area and the
# farthest row site from the middle of a cluster.
proc check_spare_cells {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [spare_grid] columns rows
    set cells 0
    set area  0
    set centres {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set prefix spare_${column}_${row}
            set low  [$block findNet ${prefix}_low]
            set high [$block findNet ${prefix}_high]
            if {$low eq "NULL" || $high eq "NULL"} {
                error "spare: $prefix has lost a tie net"
            }
            set x0 inf
            set y0 inf
            set x1 -inf
            set y1 -inf
            foreach {cell kind line} $::spare_kit {
                set name ${prefix}_$cell
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "spare: $name is gone"
                }
                set master [$inst getMaster]
                if {[$master getName] ne "${kind}_ASAP7_75t_L"} {
                    error "spare: $name is [$master getName], not ${kind}_ASAP7_75t_L"
                }
                if {![$inst isDoNotTouch]} {
                    error "spare: $name has lost its dont_touch"
                }
                if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
                    error "spare: $name is not placed"
                }
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                    set pin $name/[[$iterm getMTerm] getName]
                    if {$cell eq "tiehi"} {
                        set tied [expr {[$iterm getNet] eq $high}]
                    } elseif {$cell eq "tielo" || [$iterm isInputSignal]} {
                        set tied [expr {[$iterm getNet] eq $low}]
                    } else {
                        set tied [open_output $iterm]
                    }
                    if {!$tied} {
                        error "spare: $pin is not where the cluster ties or leaves it"
                    }
                }
                set box [$inst getBBox]
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                incr cells
            }
            if {[$low getSigType] eq "CLOCK" || [llength [$high getITerms]] != 1} {
                error "spare: the tie nets of $prefix carry a clock or a load"
            }
            lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
        }
    }
    puts [format "spare: %d complete clusters, %d cells, %.1f um2" [expr {$columns * $rows}] $cells \
              [expr {$area / double($dbu * $dbu)}]]

    # Farthest row site from the middle of a cluster, with the sites taken
    # every 10 along each row and at its ends
    set pitch_y [expr {[[$block getCoreArea] dy] / double($rows)}]
    set worst 0
    set worst_at {0 0}
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set near {}
        foreach {cx cy} $centres {
            if {abs($cy - $y) < 2 * $pitch_y} { lappend near $cx $cy }
        }
        set first [expr {[$box xMin] + $site / 2.0}]
        set last  [expr {[$box xMax] - $site / 2.0}]
        for {set x $first} {1} {set x [expr {min($x + 10 * $site, $last)}]} {
            set nearest inf
            foreach {cx cy} $near {
                set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at [list $x $y]
            }
            if {$x >= $last} break
        }
    }
    puts [format "spare: farthest row site %.2f um from the middle of a cluster, at %.2f %.2f" \
              [expr {$worst / $dbu}] [expr {[lindex $worst_at 0] / $dbu}] [expr {[lindex $worst_at 1] / $dbu}]]

    if {![info exists ::env(REVISION_CELLS)] || $::env(REVISION_CELLS) eq ""} return
    set pairs 0
    foreach {name pair} [revision_pairs] {
        lassign $pair loaded unloaded
        foreach inst $pair {
            if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
                error "revision: [$inst getName] has lost its dont_touch or its FIRM place"
            }
        }
        set left  [$loaded getBBox]
        set right [$unloaded getBBox]
        if {[$left yMin] != [$right yMin] || [$left xMax] != [$right xMin]} {
            error "revision: [$loaded getName] and [$unloaded getName] do not stand side by side"
        }
        incr pairs
    }
    puts "revision: $pairs pairs side by side"
}
