# ----------------------------------------------------------------------
# global_route.tcl    Global route and the repair on its wires
# ----------------------------------------------------------------------

set corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl
open_stage 7_cts
set_propagated_clock [all_clocks]

# Hold repair also takes the shift paths, as after the tree.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# M8 and M9 carry the supply alone. Clock nets keep to M4 and above, where
# the tree's wires were estimated.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

global_route -congestion_report_file $flow_dir/8_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slacks $corners

# ----------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap
recover_power
repair_timing -hold -hold_margin 4
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/8_congestion_repair.rpt
check_placement -verbose

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slacks $corners
report_checks -path_delay max -group_path_count 5 -digits 1 > $flow_dir/8_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $flow_dir/8_hold.rpt
report_insertion clk_core slow 350
report_insertion clk_ring slow 0
puts "antenna: [check_antennas -report_file $flow_dir/8_antenna.rpt] nets over the rules"
report_design_area
check_spares

write_db  $flow_dir/8_global_route.odb
