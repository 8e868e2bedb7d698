# ----------------------------------------------------------------------
# repair.tcl    Electrical and setup repair after global placement
# ----------------------------------------------------------------------

source flow/setup.tcl
open_stage 4_global

estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap

report_worst_slack -max -digits 1
report_tns -digits 1

write_db $flow_dir/5_repair.odb
