# ----------------------------------------------------------------------
# detail_place.tcl    Legal placement and the placed views
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/checks.tcl
open_stage 5_repair

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
check_spares

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 > $flow_dir/6_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db      $flow_dir/6_detail.odb
write_def     $flow_dir/6_detail.def
write_verilog $flow_dir/6_detail.v
