# ----------------------------------------------------------------------
# path_classes.tcl    Setup slack of a layout stage by path class
# ----------------------------------------------------------------------
# make path-classes CLASSES_STAGE=NAME, with CLASSES_PROPAGATED and
# CLASSES_WIRES as the Makefile describes. A path that no class takes
# stops the report, so that every endpoint counts in exactly one class.

source flow/setup.tcl

set stage     $::env(CLASSES_STAGE)
set threshold [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 200}]
set wires     [expr {[info exists ::env(CLASSES_WIRES)] ? $::env(CLASSES_WIRES) : "placement"}]

if {[info exists ::env(CLASSES_PROPAGATED)] && $::env(CLASSES_PROPAGATED)} {
    set ::clock_tree_built 1
}
open_stage $stage
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
}
if {$wires eq "extracted"} {
    read_spef $::flow_dir/$stage.spef
} else {
    estimate_parasitics -$wires
}

# Classes in the order they are tried: name, pattern of the start,
# pattern of the end (Tcl regular expressions on the pin or port name).
# Ports and the ring crossing come first, since their registers belong
# to units too. The enables of the macro clock gates (release 1.4) are a
# class of their own, because the gate's latch is clocked a stage before
# the registers.
set classes {
    ring_crossing   {^u_ring\.}                     {.}
    ring_crossing   {.}                             {^u_ring\.}
    macro_gate      {.}                             {^u_(buf_[eo][01]|acc[01]\.u_mem|sts\.u_log)\.u_cg_(w|r|)clk\.}
    port_in         {^[^/]+$}                       {.}
    port_out        {.}                             {^[^/]+$}
    macro_read      {^u_(buf_[eo][01]|acc[01]\.u_mem|sts\.u_log)\.u_macro/} {.}
    macro_write     {.}                             {^u_(buf_[eo][01]|acc[01]\.u_mem|sts\.u_log)\.u_macro/}
    coef_broadcast  {^u_coef\.}                     {^u_lane[01]\.}
    filter_lane     {^u_(lane[01]|buf_[eo][01]|dlc)\.} {^u_lane[01]\.}
    rotator         {^u_rot[01]\.}                  {^u_rot[01]\.}
    rotator_in      {.}                             {^u_rot[01]\.}
    fft             {.}                             {^u_fft[0-3]\.}
    tracker         {.}                             {^u_(trk[0-3]|band)\.}
    power_acc       {.}                             {^u_acc[01]\.}
    decision        {.}                             {^u_dec\.}
    gain_ctrl       {.}                             {^u_(gain|clip_relay)\.}
    status          {.}                             {^u_sts\.}
    registers       {.}                             {^u_(regs|reset_core|reset_ring)\.}
    other           {.}                             {.}
}

# The control units are also reported by the unit of the endpoint, apart
# from the classes, with the endpoints under their recovery margin.
set units [expr {[info exists ::env(CONTROL_UNITS)] && $::env(CONTROL_UNITS) ne "" ?
                 $::env(CONTROL_UNITS) : {u_gain u_dec u_regs u_ring u_sts}}]
set unit_margin [expr {[info exists ::env(RECOVER_UNIT_MARGIN)] && $::env(RECOVER_UNIT_MARGIN) ne "" ?
                       $::env(RECOVER_UNIT_MARGIN) : 50}]
foreach unit $units {
    dict set unit_ends $unit {}
}

set order {}
foreach {name start end} $classes {
    if {$name ni $order} { lappend order $name }
    dict set worst $name inf
    dict set count $name 0
    dict set total $name 0.0
    dict set example $name "-"
}

set paths [find_timing_paths -path_delay max -slack_max $threshold \
               -group_path_count 10000000 -endpoint_path_count 1]
set seen 0
foreach path $paths {
    set from  [get_full_name [get_property $path startpoint]]
    set to    [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set found ""
    foreach {name start end} $classes {
        if {[regexp $start $from] && [regexp $end $to]} {
            set found $name
            break
        }
    }
    if {$found eq ""} {
        error "path_classes: no class takes $from -> $to"
    }
    foreach unit $units {
        if {[string match $unit.* $to]} {
            set ends [dict get $unit_ends $unit]
            if {![dict exists $ends $to] || $slack < [lindex [dict get $ends $to] 0]} {
                dict set unit_ends $unit $to [list $slack "$from -> $to"]
            }
        }
    }
    incr seen
    if {$slack < [dict get $worst $found]} {
        dict set worst $found $slack
        dict set example $found "$from -> $to"
    }
    if {$slack < 0} {
        dict incr count $found
        dict set total $found [expr {[dict get $total $found] + $slack}]
    }
}
if {$seen == 0} {
    error "path_classes: no endpoint under $threshold ps"
}

puts [format "CLASSES %s, %s wires, %d endpoints under %s ps" $stage $wires $seen $threshold]
puts [format "%-15s %9s %7s %10s  %s" class worst_ps failing tns_ps "worst path"]
foreach name $order {
    set value [dict get $worst $name]
    if {$value == inf} {
        puts [format "%-15s %9s %7d %10.1f  %s" $name "> $threshold" 0 0.0 -]
    } else {
        puts [format "%-15s %9.1f %7d %10.1f  %s" $name $value [dict get $count $name] \
                  [dict get $total $name] [dict get $example $name]]
    }
}

puts ""
puts [format "UNITS %s, setup endpoints of the control units under %s ps" $stage $threshold]
puts [format "%-15s %9s %9s %7s %10s  %s" unit worst_ps under_$unit_margin failing tns_ps "worst path"]
foreach unit $units {
    set worst inf
    set example -
    set under 0
    set failing 0
    set tns 0.0
    foreach {to entry} [dict get $unit_ends $unit] {
        lassign $entry slack path
        if {$slack < $worst} {
            set worst $slack
            set example $path
        }
        if {$slack < $unit_margin} { incr under }
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
    set value [expr {$worst == inf ? "> $threshold" : [format %.1f $worst]}]
    puts [format "%-15s %9s %9d %7d %10.1f  %s" $unit $value $under $failing $tns $example]
}
