# ----------------------------------------------------------------------
# detail_route.tcl    Detailed route, fill and the final views
# ----------------------------------------------------------------------

set corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl
open_stage 8_global_route
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# M1 serves pin access alone, as in global routing.
detailed_route -output_drc $flow_dir/9_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "antenna: [check_antennas -report_file $flow_dir/9_antenna.rpt] nets over the rules"

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Each flavor's rows take fillers of the same implant.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_spares

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db      $flow_dir/9_final.odb
write_def     $flow_dir/9_final.def
write_verilog $flow_dir/9_final.v

estimate_parasitics -global_routing
report_corner_slacks $corners
report_insertion clk_core slow 350
report_design_area
