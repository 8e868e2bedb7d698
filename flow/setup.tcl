# ----------------------------------------------------------------------
# setup.tcl    Libraries and wire values for every layout stage
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

set flow_dir $::env(FLOW_DIR)
set top      $::env(DESIGN_TOP)

# Slow corner only until the clock tree, where hold at the fast corner
# comes in. A stage that times both sets corners to {slow fast} before
# it sources this file.
if {[info exists ::corners]} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [concat $::env(LIB_[string toupper $corner]) $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# A build may give its stages the timer setting of the view sessions
# (LAYOUT_TIMER), which times each input of a gate alone, as sign-off
# does.
if {[info exists ::env(LAYOUT_TIMER)] && $::env(LAYOUT_TIMER) ne ""} {
    source $::env(LAYOUT_TIMER)
}

# Stage database and constraints. Cells listed in DONT_USE_EARLY stay out
# of every stage that reads a database before EARLY_UNTIL (a stage
# number).
proc open_stage {name} {
    read_db $::flow_dir/$name.odb
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_PNR)
    if {$::env(DONT_USE_EARLY) ne "" && [scan $name %d] < $::env(EARLY_UNTIL)} {
        set_dont_use $::env(DONT_USE_EARLY)
    }
}

# ----------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------
# Behind setup repair, where a build sets POWER_RECOVERY (percent of the
# paths with slack that give it up): cells on those paths go down in size
# and to slower flavors, down to the setup margin (POWER_RECOVERY_MARGIN,
# ps).
proc recover_power {} {
    if {![info exists ::env(POWER_RECOVERY)] || $::env(POWER_RECOVERY) eq ""} return
    set margin 0
    if {[info exists ::env(POWER_RECOVERY_MARGIN)] && $::env(POWER_RECOVERY_MARGIN) ne ""} {
        set margin $::env(POWER_RECOVERY_MARGIN)
    }
    repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $margin
    report_worst_slack -max -digits 1
}
