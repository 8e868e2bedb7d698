# ----------------------------------------------------------------------
# clock_flavour_swap.tcl    One clock gate and tree buffer in RVT
# ----------------------------------------------------------------------

read_db $::env(BAD_DB_IN)

set block [ord::get_db_block]

# The grade holds its clock cells from the repairs, and a held instance
# refuses a new master, so the hold is lifted for the swap and put back.
proc swap_to_rvt {inst} {
    set master [$inst getMaster]
    set twin   [regsub {_ASAP7_75t_(L|SL)$} [$master getName] {_ASAP7_75t_R}]
    if {$twin eq [$master getName]} {
        error "clock_flavour_swap: [$inst getName] ([$master getName]) has no RVT twin to swap to"
    }
    set rvt [[ord::get_db] findMaster $twin]
    if {$rvt eq "NULL"} {
        error "clock_flavour_swap: $twin is not in the database"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $rvt
    $inst setDoNotTouch $held
    puts "clock_flavour_swap: [$inst getName] [$master getName] -> $twin"
}

# Clock gate
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^ICGx\S+_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} {
        lappend gates [list [$inst getName] $inst]
    }
}
if {[llength $gates] == 0} {
    error "clock_flavour_swap: no LVT or SLVT clock gate in $::env(BAD_DB_IN)"
}
swap_to_rvt [lindex [lsort -index 0 $gates] 0 1]

# Root buffer of clk_core
set root ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
        set root [$iterm getInst]
    }
}
if {$root eq ""} {
    error "clock_flavour_swap: clk_core drives no tree buffer in $::env(BAD_DB_IN)"
}
swap_to_rvt $root

write_db $::env(BAD_DB_OUT)
