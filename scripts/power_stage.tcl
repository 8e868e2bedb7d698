# ----------------------------------------------------------------------
# power_stage.tcl    Workload power of one layout stage at TT
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

set stage      $::env(POWER_STAGE)
set flow_dir   $::env(FLOW_DIR)
set named_only [expr {[info exists ::env(POWER_NAMED_ONLY)] && $::env(POWER_NAMED_ONLY) eq "1"}]
set out        $flow_dir/power_$stage[expr {$named_only ? "_named" : ""}]

proc fail {message} {
    puts "FAIL  power_stage: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------

# One line a pin (INSTANCE.PIN) or port: toggles per second and the share
# of the time high. The loop that closes a sign-off file is not run,
# because a named-only run applies a part of the file.
set activity_file $::env(POWER_ACTIVITY)
if {![file readable $activity_file]} {
    fail "the activity file $activity_file is missing"
}
set toggles [dict create]
set file [open $activity_file]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$} $line -> name rate high]} {
        dict set toggles [string map [list "\\" ""] $name] [list $rate $high]
    }
}
close $file
if {[dict size $toggles] == 0} {
    fail "$activity_file gives no pin"
}

# ----------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------

# A stage from the clock tree on is timed with propagated clocks and
# the constraints of the built tree.
set number [scan $stage %d]
if {[catch {
    foreach lib [concat $::env(LIB_TYPICAL) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db $flow_dir/$stage.odb
    if {$number >= 7} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$number >= 7} {
        set_propagated_clock [all_clocks]
        set_wire_rc -clock -layer M5
    }
    if {$number < 8} {
        set wires "estimated from the placement"
        estimate_parasitics -placement
    } elseif {$number == 8} {
        set wires "estimated from the global routes"
        estimate_parasitics -global_routing
    } elseif {[file exists $flow_dir/$stage.spef]} {
        set wires "read from $stage.spef"
        read_spef $flow_dir/$stage.spef
    } else {
        # The timer takes extracted wires only from a SPEF, as the ECO
        # stage does.
        set wires "extracted in this run to [file tail $out.spef]"
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $out.spef
        read_spef $out.spef
    }
} error]} {
    fail "cannot time $flow_dir/$stage.odb: $error"
}

# ----------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------

# The timer takes activity in its own time unit. A named-only run applies
# the pins of the registers, clock gates, macros and other cells that
# keep their RTL names, which a new build shares with release 1.1, and
# the ports. The timer propagates the rest from them.
set per_unit [sta::unit_scale time]

proc pin_key {object} {
    string map [list "\\" "" "/" "."] [get_full_name $object]
}

set annotated 0
set anonymous 0
set found 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    set key [pin_key $pin]
    set instance [string range $key 0 [expr {[string last . $key] - 1}]]
    if {$named_only && [string first . $instance] < 0} {
        if {[dict exists $toggles $key]} {
            incr found
        }
        incr anonymous
        continue
    }
    if {![dict exists $toggles $key]} {
        lappend missing $key
        continue
    }
    incr found
    lassign [dict get $toggles $key] rate high
    set_power_activity -pins $pin -density [expr {$rate * $per_unit}] -duty $high
    incr annotated
}

# A clock port keeps the activity of its clock.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [pin_key $source] [get_property $clock period]
    }
}
set outputs 0
foreach port [get_ports *] {
    set key [pin_key $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
        continue
    }
    if {[dict exists $toggles $key]} {
        incr found
    }
    if {$direction ne "input"} {
        incr outputs
        continue
    }
    if {[dict exists $clock_ports $key]} {
        continue
    }
    if {![dict exists $toggles $key]} {
        lappend missing $key
        continue
    }
    lassign [dict get $toggles $key] rate high
    set_power_activity -input_ports $port -density [expr {$rate * $per_unit}] -duty $high
    incr annotated
}
if {$annotated == 0} {
    fail "$activity_file gives no pin or port of $stage"
}
set unmatched [expr {[dict size $toggles] - $found}]
if {[llength $missing] > 0} {
    puts "not in the activity file: [llength $missing] pins and ports, such as [lrange $missing 0 4]"
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

set report [open $out.txt w]
puts $report "Power of $stage at TT, parasitics $wires"
puts $report "Activity from $activity_file[expr {$named_only ? ", named instances and ports only" : ""}]"
puts $report "Pins and input ports annotated: $annotated"
puts $report "Left to the timer's propagation: $anonymous pins of unnamed cells, [llength $missing] pins and ports not in the file"
puts $report "Output ports: $outputs, clock ports: [dict size $clock_ports] (activity of their driver and clock)"
puts $report "Entries of the activity file that name no pin or port: $unmatched"
close $report
report_power >> $out.txt

set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
set report [open $out.txt a]
foreach group $groups {
    set total [lindex $values [expr {4 * [lsearch $groups $group] + 3}]]
    set line [format "FIGURE power_%s_mw %.3f" $group [expr {$total * 1e3}]]
    puts $line
    puts $report $line
}

# Mean slew at the register clock pins once the tree is built, the
# nominal slew of the breakdown's clock pin estimate
set slews {}
foreach pin [expr {$number >= 7 ? [all_registers -clock_pins] : {}}] {
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {[string is double -strict $slew]} {
            lappend slews $slew
        }
    }
}
if {[llength $slews] > 0} {
    set line [format "FIGURE register_clock_slew_ps %.1f" \
        [expr {[tcl::mathop::+ {*}$slews] / [llength $slews] * $per_unit * 1e12}]]
    puts $line
    puts $report $line
}
close $report

# ----------------------------------------------------------------------
# Instances and activity
# ----------------------------------------------------------------------

# The table has the columns of the sign-off's instances.tsv, and the
# activity that the power was found with is written in the sign-off's
# format, so that power_breakdown.py reads both.
set table [open $out.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach instance [get_cells *] {
    puts $table [join [list [string map [list "\\" ""] [get_full_name $instance]] \
        [get_property $instance ref_name] {*}[sta::instance_power $instance $scene]] \t]
}
close $table

proc activity_line {key density high} {
    set escaped [string map [list "\[" "\\\[" "\]" "\\\]" "\$" "\\\$" "\"" "\\\""] $key]
    format {set "::so::activity(%s)" {%s %s}} $escaped $density $high
}
set dump [open ${out}_activity.tcl w]
foreach port [get_ports *] {
    set key [pin_key $port]
    if {[dict exists $clock_ports $key]} {
        set period [expr {[dict get $clock_ports $key] * $per_unit}]
        puts $dump [activity_line $key [format %g [expr {2.0 / $period}]] 0.5]
    } elseif {[dict exists $toggles $key]} {
        puts $dump [activity_line $key {*}[dict get $toggles $key]]
    }
}
foreach pin [get_pins -hierarchical *] {
    lassign [get_property $pin activity] density high origin
    puts $dump [activity_line [pin_key $pin] $density $high]
}
close $dump

puts "PASS  power_stage: $annotated pins and ports annotated, $out.txt and $out.tsv written"
