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
# origin and VDD 25 um further, each a 16 um pad. Three M9 and three M8
# straps of each net run under each of its pads, since the layers allow
# no strap wider than 2 um. Each strap set starts in the first period of
# the core, so the rows of bumps beyond the south and west edges feed the
# core too.
set bump_pitch  50.0
set bump_sites  {VSS 25.0 VDD 50.0}
set top_width   1.6
set top_lanes   {-5.0 0.0 5.0}

proc top_offset {site lane origin} {
    set offset [expr {$site + $lane - $origin - $::top_width / 2}]
    expr {$offset - floor($offset / $::bump_pitch) * $::bump_pitch}
}

define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 at 2.7 um puts at least two strap pairs over each macro's M4 rails.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.000

# The filter band draws about twice the mean current density (four
# buffers and both multiplier arrays), so M7 gets a second set of straps
# halfway between the first from x = 15 to 84.5 um.
set filter_west 15.0
set filter_east 84.5
set filter_first [expr {1.000 + 5.4}]
while {$filter_first < $filter_west} {
    set filter_first [expr {$filter_first + 10.8}]
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset $filter_first \
    -number_of_straps [expr {int(($filter_east - $filter_first) / 10.8) + 1}]

dict for {net site} $bump_sites {
    foreach lane $top_lanes {
        add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $bump_pitch -nets $net \
            -offset [top_offset $site $lane $core_y0]
        add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $bump_pitch -nets $net \
            -offset [top_offset $site $lane $core_x0]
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
