# ----------------------------------------------------------------------
# power.tcl    Supply grid from the rails to the bump straps
# ----------------------------------------------------------------------

source flow/setup.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Bump sites repeat every 50 um on both axes, VSS at 25 um from the die
# origin and VDD 25 um further, each a 16 um pad. Five M9 and five M8
# straps of the pad's net, 2 um wide (the widest that M8 allows) on a
# 3.5 um step, fill the 16 um under each pad that covers the core, since
# M9 is thin and the top straps carry most of the drop. The sites on the
# die's south and west edges get the straps that fall inside the core.
set bump_pitch 50.0
set bump_pad   16.0
set bump_sites {VSS 25.0 VDD 50.0}
set top_width  2.0
set top_step   3.5
set top_lanes  {-7.0 -3.5 0.0 3.5 7.0}

# Straps of one pad on one layer, those that lie wholly in the core
proc pad_straps {layer net centre low high} {
    set first ""
    set count 0
    foreach lane $::top_lanes {
        set position [expr {$centre + $lane}]
        if {$position - $::top_width / 2 < $low || $position + $::top_width / 2 > $high} continue
        if {$first eq ""} { set first $position }
        incr count
    }
    if {$count == 0} return
    add_pdn_stripe -grid core -layer $layer -nets $net -width $::top_width \
        -spacing [expr {$::top_step - $::top_width}] -pitch $::top_step \
        -offset [expr {$first - $low}] -number_of_straps $count
}

define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 at 2.7 um puts at least two strap pairs over each macro's M4 rails.
# A macro's whole current climbs those few M5 straps to M6, so M5 is
# 0.216 wide and M6 runs every 2.7 um.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.000

# The filter band draws about twice the mean current density (four
# buffers and both multiplier arrays), so M7 gets a second set of straps
# halfway between the first from filter_west to filter_east of the plan.
source $::env(FLOORPLAN_PLAN)
set filter_first [expr {1.000 + 5.4}]
while {$filter_first < $filter_west} {
    set filter_first [expr {$filter_first + 10.8}]
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset $filter_first \
    -number_of_straps [expr {int(($filter_east - $filter_first) / 10.8) + 1}]

# VDD's pad straps end 19 um short of the north edge and 31 um short of
# the east edge, where those of VSS come within 6 um, and the macros at
# both ends of the accumulator column dropped most there. A VDD strap
# therefore runs on M8 and M9 midway between every two sites. The grid
# builder drops a wide strap closer than 2 um to one of the other net, so
# the 9 um gap between two pads takes one.
set gap_offset [expr {$bump_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -nets VDD -width $top_width -pitch [expr {$bump_pitch / 2}] \
    -offset [expr {$gap_offset - $core_y0}]
add_pdn_stripe -grid core -layer M9 -nets VDD -width $top_width -pitch [expr {$bump_pitch / 2}] \
    -offset [expr {$gap_offset - $core_x0}]

dict for {net site} $bump_sites {
    set first [expr {$site - ceil($site / $bump_pitch) * $bump_pitch}]
    for {set x $first} {$x - $bump_pad / 2 < $core_x1} {set x [expr {$x + $bump_pitch}]} {
        pad_straps M9 $net $x $core_x0 $core_x1
    }
    for {set y $first} {$y - $bump_pad / 2 < $core_y1} {set y [expr {$y + $bump_pitch}]} {
        pad_straps M8 $net $y $core_y0 $core_y1
    }
}

# The default via arrays break V6 spacing and the M8 to M9 cut rules of
# the kit, so those connections get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The macros' supply rails run along M4; the core's M5 straps cross them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# M8 and M9 carry no resistance in the kit's technology file; give them the
# extraction rules' values so that the grid can be solved.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $flow_dir/2_power.odb
