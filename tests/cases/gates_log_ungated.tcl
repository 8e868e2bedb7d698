# ----------------------------------------------------------------------
# gates_log_ungated.tcl    Log RAM clock pin moved off its gate
# ----------------------------------------------------------------------

read_db $::env(BAD_DB_IN)

set block [ord::get_db_block]
set macro [$block findInst u_sts.u_log.u_macro]
if {$macro eq "NULL"} {
    error "gates_log_ungated: no instance u_sts.u_log.u_macro"
}

# The pin goes onto the net of the gate's own clock input, as in a
# layout without the gate.
set pin  [$macro findITerm clk]
set gate [$block findInst u_sts.u_log.u_cg_clk.u_icg]
if {$gate eq "NULL"} {
    error "gates_log_ungated: no instance u_sts.u_log.u_cg_clk.u_icg"
}
set clock [[$gate findITerm CLK] getNet]
$pin disconnect
$pin connect $clock
puts "gates_log_ungated: u_sts.u_log.u_macro/clk on [$clock getName]"

write_db $::env(BAD_DB_OUT)
