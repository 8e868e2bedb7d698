# ----------------------------------------------------------------------
# recover_power.tcl    Power recovery on the routed layout
# ----------------------------------------------------------------------

# With a file of switching activity, the typical corner is loaded as well
# and power is reported there before and after.
set activity_file [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
set corners {slow fast}
if {$activity_file ne ""} {
    lappend corners typical
}
set clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl
open_stage 10_eco

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

proc env_number {name default} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { return $default }
    if {![string is double -strict $::env($name)]} {
        error "recover: $name is '$::env($name)', not a number"
    }
    return $::env($name)
}

# Floors in ps: setup at the slow corner, hold at both corners. The flow's
# extracted setup slack has come within about 10 ps of sign-off's, hence
# the setup floor.
set setup_floor [env_number RECOVER_SETUP_FLOOR 10]
set hold_floor  [env_number RECOVER_HOLD_FLOOR 4]

# A buffer is removed only where hold at its former loads stays this much
# (ps) above the hold floor.
set hold_margin [env_number RECOVER_HOLD_MARGIN 10]

# Steps whose nets are routed again keep this much setup slack (ps) on
# top of the floor until the wires are extracted. On release 1.1 the
# routed slack came 0.7 ps under and 2 ps over the estimate.
set route_margin [env_number RECOVER_ROUTE_MARGIN 5]

# Endpoints of the control units (CONTROL_UNITS, prefixes of instance
# names) may keep a setup margin of their own (RECOVER_UNIT_MARGIN, ps).
# An endpoint that starts under it is held where it starts.
set unit_margin [env_number RECOVER_UNIT_MARGIN ""]
if {$unit_margin ne "" && (![info exists ::env(CONTROL_UNITS)] || $::env(CONTROL_UNITS) eq "")} {
    error "recover: RECOVER_UNIT_MARGIN is set, but CONTROL_UNITS names no unit"
}

set batch_size [env_number RECOVER_BATCH 500]
if {![string is integer -strict $batch_size] || $batch_size < 1} {
    error "recover: RECOVER_BATCH is '$batch_size', not a count of cells"
}

# Steps in the order to run, separated by commas or spaces. Either
# spelling of flavor is taken. The flavor step comes last by default, so
# that it times the routed wires of the other two exactly and spends what
# their margin leaves.
set steps {}
set requested [expr {[info exists ::env(RECOVER_STEPS)] && $::env(RECOVER_STEPS) ne "" ? $::env(RECOVER_STEPS) : "buffers size flavor"}]
foreach step [split $requested ", "] {
    if {$step eq ""} continue
    set step [string map {flavour flavor} $step]
    if {$step ni {flavor size buffers}} {
        error "recover: RECOVER_STEPS names '$step', not flavor, size or buffers"
    }
    if {$step in $steps} {
        error "recover: RECOVER_STEPS names $step twice"
    }
    lappend steps $step
}
puts "recover: steps [join $steps {, }], batches of $batch_size"

# Layers as in global routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# The constraints are read after the wires, as in the ECO stage, so that
# the port budgets count from the extracted clock arrival and the shift
# paths are timed too.
proc time_extracted {} {
    set spef $::flow_dir/11_recover.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
}

proc worst_slack {delay corner} {
    set worst inf
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Slacks in ps, and the worst slew, load and fanout as their share of
# the limit still free
proc timing_state {} {
    dict create \
        setup     [worst_slack max slow] \
        hold_slow [worst_slack min slow] \
        hold_fast [worst_slack min fast] \
        slew      [sta::max_slew_check_slack_limit] \
        cap       [sta::max_capacitance_check_slack_limit] \
        fanout    [sta::max_fanout_check_slack_limit]
}

proc limit_misses {} {
    dict create \
        slew   [sta::max_slew_violation_count] \
        cap    [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

# Setup endpoints at the slow corner under the margin (ps), with their
# worst slack
proc setup_ends_under {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set pin   [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
            dict set ends $pin $slack
        }
    }
    return $ends
}

# ----------------------------------------------------------------------
# Control units
# ----------------------------------------------------------------------

# Every setup endpoint of the control units at the slow corner, found
# anew after each extraction, with its slack
proc unit_slacks {} {
    set pattern "^([join $::env(CONTROL_UNITS) |])\\."
    set pins {}
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
        }
    }
    set slacks {}
    set ::unit_pins {}
    foreach path [find_timing_paths -path_delay max -scenes slow -to $pins \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set pin   [get_property $path endpoint]
        set name  [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name]} {
            lappend ::unit_pins $pin
        } elseif {[dict get $slacks $name] <= $slack} {
            continue
        }
        dict set slacks $name $slack
    }
    if {![dict size $slacks]} {
        error "recover: CONTROL_UNITS ($::env(CONTROL_UNITS)) have no setup endpoint"
    }
    return $slacks
}

proc unit_ends_under {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -scenes slow -to $::unit_pins -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set name  [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
            dict set ends $name $slack
        }
    }
    return $ends
}

# Whether every unit endpoint keeps the unit margin and the steps' margin
# (ps) on top, or, where it stood under that, its slack of the start of
# the step, to a hundredth of a ps for the timer's rounding. The trials
# keep 0.1 ps more, because the extraction after the flavor step moved an
# endpoint left at the margin by 0.01 ps.
proc units_meet {{margin 0}} {
    if {$::unit_margin eq ""} { return 1 }
    set floor [expr {$::unit_margin + $margin + 0.1}]
    dict for {pin slack} [unit_ends_under $floor] {
        if {![dict exists $::unit_start $pin]} { return 0 }
        set start [dict get $::unit_start $pin]
        if {$start >= $floor || $slack < $start - 0.01} { return 0 }
    }
    return 1
}

# The unit endpoints that miss their routed floor: the unit margin, or
# 0.5 ps under where they started, for those that started within the
# routing margin of it
proc unit_misses {} {
    set misses {}
    if {$::unit_margin eq ""} { return $misses }
    dict for {pin slack} [unit_ends_under $::unit_margin] {
        set first [expr {[dict exists $::unit_first $pin] ? [dict get $::unit_first $pin] : $::unit_margin}]
        set floor [expr {$first < $::unit_margin + $::route_margin ? min($first, $::unit_margin) - 0.5 : $::unit_margin}]
        if {$slack < $floor} { lappend misses [format "%s %.2f under %.2f" $pin $slack $floor] }
    }
    return $misses
}

# Cells in the input cones of the unit endpoints, back to the registers,
# macros and ports. These are tried only where their slack keeps the
# unit margin.
proc unit_cone {} {
    set pattern "^([join $::env(CONTROL_UNITS) |])\\."
    set queue {}
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend queue $iterm }
        }
    }
    set cone {}
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set net [[lindex $queue $next] getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        foreach source [$net getITerms] {
            if {![$source isOutputSignal]} continue
            set inst [$source getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend queue $iterm }
            }
        }
    }
    return $cone
}

# Least slack (ps) through a cell for a step to try it, with the step's
# margin
proc setup_floor {name margin} {
    set floor [expr {[dict get $::limits setup] + $margin}]
    if {[dict exists $::unit_cells $name]} {
        set floor [expr {max($floor, $::unit_margin + $margin)}]
    }
    return $floor
}

proc report_timing_state {label} {
    set state [timing_state]
    set tns 0.0
    foreach slack [dict values [setup_ends_under 0]] {
        set tns [expr {$tns + $slack}]
    }
    set under [dict size [setup_ends_under $::setup_floor]]
    puts [format "recover: %-7s setup slow %6.1f ps, tns %7.1f ps, %d ends under %.1f ps" \
              $label [dict get $state setup] $tns $under $::setup_floor]
    puts [format "recover: %-7s hold slow %6.1f ps, hold fast %6.1f ps" \
              $label [dict get $state hold_slow] [dict get $state hold_fast]]
    if {$::unit_margin ne ""} {
        set worst [tcl::mathfunc::min {*}[dict values [unit_slacks]]]
        puts [format "recover: %-7s units worst %6.1f ps, %d ends under %.1f ps" \
                  $label $worst [dict size [unit_ends_under $::unit_margin]] $::unit_margin]
    }
    set misses [limit_misses]
    puts [format "recover: %-7s slew %d, cap %d, fanout %d over the limit, worst %.0f%%, %.0f%% and %.0f%% under it" \
              $label [dict get $misses slew] [dict get $misses cap] [dict get $misses fanout] \
              [expr {min(100.0, 100 * [dict get $state slew])}] [expr {min(100.0, 100 * [dict get $state cap])}] \
              [expr {min(100.0, 100 * [dict get $state fanout])}]]
    return $state
}

# Worst slack (ps) through the pins of a cell, setup (max) or hold (min).
# The timer's pin slack comes in seconds. It is read rather than the pin
# property, which took ten times as long over the 27,000 candidates that
# are ranked before each batch.
proc slack_through {name delay} {
    set worst inf
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [sta::Pin_slack $pin $delay]
        if {$slack < 1e20} { set worst [expr {min($worst, $slack * 1e12)}] }
    }
    return $worst
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

proc logic_master {master} {
    expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}

proc flavor_of {master} {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] - tag]} { return "" }
    return $tag
}

# Function, drive and flavor from a kit cell's name, such as AO21x2,
# NAND2xp5 (drive 0.5) or BUFx12f
proc name_parts {name} {
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)[A-Za-z]*_ASAP7_75t_([A-Z]+)$} $name - function drive tag]} {
        return {}
    }
    set drive [string map {p .} $drive]
    if {[string index $drive 0] eq "."} { set drive 0$drive }
    list $function $drive $tag
}

proc signal_terms {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
    }
    lsort $names
}

# Outline and pin shapes, to compare two masters' footprints
proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shape
}

# A master that repair may use: not barred and timed at every corner
proc usable {master} {
    set name [$master getName]
    foreach pattern $::env(DONT_USE_PNR) {
        if {[string match $pattern $name]} { return 0 }
    }
    expr {[llength [get_lib_cells -quiet */$name]] >= [llength $::corners]}
}

# Cells that no step changes: the clock tree's buffers and gates, cells
# that drive a clock, dont_touch cells, and fillers, taps and macros
proc fixed_cell {inst} {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || ![logic_master $master] || [string match ICG* [$master getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
        if {[sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} { return 1 }
    }
    return 0
}

# RVT twin of an LVT master, with the same footprint
proc rvt_twin {master} {
    set name [$master getName]
    if {[dict exists $::twins $name]} { return [dict get $::twins $name] }
    set twin ""
    if {[flavor_of $master] eq "L"} {
        set other [$::db findMaster [regsub {_L$} $name _R]]
        if {$other ne "NULL" && [usable $other] && [footprint $other] eq [footprint $master]} {
            set twin $other
        }
    }
    dict set ::twins $name $twin
    return $twin
}
set twins {}

# The next smaller drive of a master's function and flavor that fits in
# its outline, with the same pins
proc smaller_size {master} {
    set name [$master getName]
    if {[dict exists $::smaller $name]} { return [dict get $::smaller $name] }
    set best ""
    set parts [name_parts $name]
    if {[llength $parts]} {
        lassign $parts function drive tag
        set terms [signal_terms $master]
        foreach lib [$::db getLibs] {
            foreach other [$lib getMasters] {
                set other_parts [name_parts [$other getName]]
                if {![llength $other_parts]} continue
                lassign $other_parts other_function other_drive other_tag
                if {$other_function ne $function || $other_tag ne $tag || $other_drive >= $drive} continue
                if {[$other getWidth] > [$master getWidth] || [$other getHeight] != [$master getHeight]} continue
                if {[signal_terms $other] ne $terms || ![usable $other]} continue
                if {$best eq "" || $other_drive > [lindex $best 1] ||
                    ($other_drive == [lindex $best 1] && [$other getWidth] < [[lindex $best 0] getWidth])} {
                    set best [list $other $other_drive]
                }
            }
        }
    }
    set found [lindex $best 0]
    dict set ::smaller $name $found
    return $found
}
set smaller {}

proc logic_cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[logic_master [$inst getMaster]]} { lappend found $inst }
    }
    return $found
}

# Cell counts by flavor, registers by master, and the other cells by
# whether a smaller drive of their function exists
proc report_cells {label} {
    set flavors {}
    set registers {}
    set sizes {}
    set clock 0
    foreach inst [logic_cells] {
        set master [$inst getMaster]
        dict incr flavors [flavor_of $master]
        if {[fixed_cell $inst]} {
            incr clock
        } elseif {[$master isSequential]} {
            dict incr registers [$master getName]
        } else {
            set class [expr {[smaller_size $master] eq "" ? "smallest" : "larger"}]
            dict incr sizes "[flavor_of $master] $class"
        }
    }
    puts "recover: $label cells by flavor: [join [lmap tag {R L SL} {format "%s %d" $tag [expr {[dict exists $flavors $tag] ? [dict get $flavors $tag] : 0}]}] {, }]"
    puts "recover: $label clock and fixed cells: $clock"
    foreach name [lsort [dict keys $registers]] {
        puts [format "recover: %-7s registers %-24s %6d" $label $name [dict get $registers $name]]
    }
    foreach key [lsort [dict keys $sizes]] {
        puts [format "recover: %-7s logic %-2s of %-8s drive %6d" $label {*}$key [dict get $sizes $key]]
    }
}

# ----------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------

# Limits that every kept change must hold. Steps whose nets are routed
# again keep the routing margin on top of the setup limit.
proc meets_limits {{margin 0}} {
    set state [timing_state]
    dict for {item limit} $::limits {
        if {$item eq "setup"} { set limit [expr {$limit + $margin}] }
        if {[dict get $state $item] < $limit} { return 0 }
    }
    units_meet $margin
}

# A step STEP has the procs STEP_candidates, STEP_apply, STEP_check,
# STEP_undo and STEP_commit. A trial that breaks a limit is taken back by
# hand, in the reverse order. Taking a buffer removal back through the
# database's journal left both nets without their wires and their
# extracted values.
proc try_changes {step items} {
    incr ::trials
    set record [${step}_apply $items]
    if {[${step}_check $items]} {
        ${step}_commit $record
        return 1
    }
    ${step}_undo $record
    incr ::undone
    return 0
}

# A batch that breaks a limit is tried again in halves, down to single
# items. Returns the items kept and those refused.
proc try_in_halves {step items} {
    if {[try_changes $step $items]} { return [list $items {}] }
    if {[llength $items] == 1} { return [list {} $items] }
    set half [expr {[llength $items] / 2}]
    lassign [try_in_halves $step [lrange $items 0 $half-1]] kept_first refused_first
    lassign [try_in_halves $step [lrange $items $half end]] kept_second refused_second
    list [concat $kept_first $kept_second] [concat $refused_first $refused_second]
}

# Candidates come as items with their slack, most slack first. The slack
# is read anew before each batch, since the changes kept have spent some
# of it. A refused item is not tried again. A batch is tried in chunks
# whose size follows the share refused in the batch before, so that
# candidates that mostly fail are tried one by one rather than through
# every level of halving.
proc recover {step} {
    set start   [clock milliseconds]
    set trials  $::trials
    set undone  $::undone
    set kept    {}
    set refused {}
    set chunk   $::batch_size
    while {1} {
        set ranked [lsort -real -decreasing -index 1 [${step}_candidates $refused]]
        if {![llength $ranked]} break
        if {[info procs ${step}_select] ne ""} {
            set batch [${step}_select $ranked]
        } else {
            set batch [lmap pair [lrange $ranked 0 $::batch_size-1] {lindex $pair 0}]
        }
        set passed {}
        set failed {}
        for {set first 0} {$first < [llength $batch]} {incr first $chunk} {
            lassign [try_in_halves $step [lrange $batch $first [expr {$first + $chunk - 1}]]] chunk_kept chunk_refused
            lappend passed {*}$chunk_kept
            lappend failed {*}$chunk_refused
        }
        lappend kept {*}$passed
        foreach item $failed {
            dict set refused $item 1
        }
        puts [format "recover: %-7s %5d of %5d kept in chunks of %3d, slack from %6.1f ps, %5d candidates left" \
                  $step [llength $passed] [llength $batch] $chunk [lindex $ranked 0 1] \
                  [expr {[llength $ranked] - [llength $batch]}]]
        set share [expr {double([llength $failed]) / [llength $batch]}]
        set chunk [expr {$share > 0 ? max(1, min($::batch_size, int(1.0 / $share))) : $::batch_size}]
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "recover: %-7s %d changes kept, %d refused, %d trials of which %d undone, %.1f s" \
              $step [llength $kept] [dict size $refused] [expr {$::trials - $trials}] \
              [expr {$::undone - $undone}] $seconds]
    dict set ::summary $step [list [llength $kept] [dict size $refused] [expr {$::undone - $undone}] $seconds]
    return $kept
}
set trials  0
set undone  0
set summary {}

proc swap_back {record} {
    foreach change [lreverse $record] {
        lassign $change inst master
        $inst swapMaster $master
    }
}

# ----------------------------------------------------------------------
# Flavor recovery
# ----------------------------------------------------------------------

proc flavor_candidates {refused} {
    set found {}
    foreach name $::flavor_cells {
        if {[dict exists $refused $name]} continue
        set inst [$::block findInst $name]
        if {[rvt_twin [$inst getMaster]] eq ""} continue
        set slack [slack_through $name max]
        if {$slack > [setup_floor $name 0]} { lappend found [list $name $slack] }
    }
    return $found
}

proc flavor_apply {names} {
    lmap name $names {
        set inst   [$::block findInst $name]
        set master [$inst getMaster]
        $inst swapMaster [rvt_twin $master]
        list $inst $master
    }
}

proc flavor_check {names} {
    meets_limits
}

proc flavor_undo {record} {
    swap_back $record
}

proc flavor_commit {record} {}

# ----------------------------------------------------------------------
# Size recovery
# ----------------------------------------------------------------------

# A smaller cell keeps the origin of the larger one and fits inside its
# outline, so no cell moves. Its pins do, and their nets are routed again.
proc size_candidates {refused} {
    set found {}
    foreach name $::size_cells {
        set inst [$::block findInst $name]
        set target [smaller_size [$inst getMaster]]
        if {$target eq ""} continue
        set item [list $name [$target getName]]
        if {[dict exists $refused $item]} continue
        set slack [slack_through $name max]
        if {$slack > [setup_floor $name $::route_margin]} { lappend found [list $item $slack] }
    }
    return $found
}

proc size_apply {items} {
    lmap item $items {
        lassign $item name target
        set inst   [$::block findInst $name]
        set master [$inst getMaster]
        $inst swapMaster [$::db findMaster $target]
        list $inst $master
    }
}

proc size_check {items} {
    meets_limits $::route_margin
}

proc size_undo {record} {
    swap_back $record
}

proc size_commit {record} {}

# ----------------------------------------------------------------------
# Buffer removal
# ----------------------------------------------------------------------

proc is_buffer {master} {
    set name [$master getName]
    if {![dict exists $::buffer_masters $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set ::buffer_masters $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    dict get $::buffer_masters $name
}
set buffer_masters {}

proc buffer_terms {inst} {
    set input  ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    list $input $output
}

# Buffers of timing and slew repair, and hold buffers, between two signal
# nets of the core. Port buffers, buffers on a port's net and the clock
# tree stay: the timer's estimate of a joined port net was too slow by
# 15 ps, and the paths from the scan inputs lost their hold margin.
proc removable_buffer {inst} {
    set name [$inst getName]
    if {![string match rebuffer* $name] && ![string match split* $name] &&
        ![string match load_slew* $name] && ![string match hold* $name]} {
        return 0
    }
    if {![is_buffer [$inst getMaster]] || [fixed_cell $inst]} { return 0 }
    lassign [buffer_terms $inst] input output
    foreach iterm [list $input $output] {
        if {$iterm eq "" || [$iterm getNet] eq "NULL"} { return 0 }
        set net [$iterm getNet]
        if {[$net isSpecial] || [$net isDoNotTouch]} { return 0 }
    }
    # A load that is held from the repairs (a clock gate's test enable)
    # cannot be moved to the buffer's input net.
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] ne $inst && [[$iterm getInst] isDoNotTouch]} { return 0 }
    }
    expr {![llength [[$input getNet] getBTerms]] && ![llength [[$output getNet] getBTerms]]}
}

proc buffer_nets {name} {
    lmap iterm [buffer_terms [$::block findInst $name]] {[$iterm getNet] getName}
}

# The timer estimates the wire of a net whose pins have changed, and
# takes the extracted wire again once its pins are back. A net that a
# kept removal has joined has no extracted wire to go back to, so the
# buffers on it wait for the routing, and a batch holds at most one
# buffer on each net.
proc buffers_candidates {refused} {
    set found {}
    foreach name $::buffer_cells {
        if {[dict exists $refused $name] || [$::block findInst $name] eq "NULL"} continue
        set joined 0
        foreach net [buffer_nets $name] {
            if {[dict exists $::joined_nets $net]} { set joined 1 }
        }
        if {$joined} continue
        set slack [slack_through $name max]
        if {$slack <= [setup_floor $name $::route_margin]} continue
        if {[string match hold* $name] && [slack_through $name min] <= $::hold_floor + $::hold_margin} continue
        lappend found [list $name $slack]
    }
    return $found
}

proc buffers_select {ranked} {
    set batch {}
    set used {}
    foreach pair $ranked {
        set name [lindex $pair 0]
        set nets [buffer_nets $name]
        if {[dict exists $used [lindex $nets 0]] || [dict exists $used [lindex $nets 1]]} continue
        foreach net $nets { dict set used $net 1 }
        lappend batch $name
        if {[llength $batch] == $::batch_size} break
    }
    return $batch
}
set joined_nets {}

# A buffer is taken out by moving its loads onto its input net, and is
# deleted with its output net once the trial is kept. Until then every
# net keeps its wire and extracted values, so a trial taken back leaves
# nothing to route. remove_buffers is not used, since a call with an
# unmatched name removes every buffer of the design, the clock tree's
# too.
proc buffers_apply {names} {
    set ::hold_loads {}
    lmap name $names {
        set inst [$::block findInst $name]
        lassign [buffer_terms $inst] input output
        set input_net  [$input getNet]
        set output_net [$output getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {$iterm ne $output} { lappend loads $iterm }
        }
        foreach iterm $loads {
            lappend ::hold_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        $input disconnect
        $output disconnect
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        list $inst $input $output $input_net $output_net $loads
    }
}

# Hold at the former loads keeps the margin above the floor, since the
# timer's estimate of a joined net is mostly slower than its routed wire.
proc buffers_check {names} {
    if {![meets_limits $::route_margin]} { return 0 }
    foreach pin $::hold_loads {
        set slack [sta::Pin_slack $pin min]
        if {$slack < 1e20 && $slack * 1e12 < $::hold_floor + $::hold_margin} { return 0 }
    }
    return 1
}

proc buffers_undo {record} {
    foreach change [lreverse $record] {
        lassign $change inst input output input_net output_net loads
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output_net
        }
        $input connect $input_net
        $output connect $output_net
    }
}

proc buffers_commit {record} {
    foreach change $record {
        lassign $change inst input output input_net output_net loads
        dict set ::joined_nets [$input_net getName] 1
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

proc net_pins {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $found
}

proc masters {} {
    set found {}
    foreach inst [logic_cells] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend found $net }
    }
    return $found
}

proc signal_nets_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend found $net }
    }
    return $found
}

proc resized {before after} {
    expr {[lindex [name_parts $before] 1] != [lindex [name_parts $after] 1]}
}

# Nets of resized cells, nets whose pins changed, and nets without a wire
proc changed_nets {masters_before pins_before} {
    set found {}
    dict for {name master} [masters] {
        if {![dict exists $masters_before $name] || ![resized [dict get $masters_before $name] $master]} continue
        foreach net [signal_nets_of [$::block findInst $name]] {
            dict set found [$net getName] $net
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set found $name [$::block findNet $name]
        }
    }
    foreach net [unrouted_nets] {
        dict set found [$net getName] $net
    }
    dict values $found
}

# Signal nets of the cells that lie within the distance (um) of any of
# the given boxes
proc nets_near {boxes distance} {
    set reach [expr {round($distance * [$::block getDbUnitsPerMicron])}]
    set found {}
    foreach inst [logic_cells] {
        set box [$inst getBBox]
        foreach {x0 y0 x1 y1} $boxes {
            if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach &&
                [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
                foreach net [signal_nets_of $inst] {
                    dict set found [$net getName] $net
                }
                break
            }
        }
    }
    dict values $found
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Activity lines give transitions per second and the share of time high,
# for INSTANCE.PIN or a bare port name, with brackets escaped. The
# libraries count time in ps.
proc read_activity {path} {
    set activity {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line - name rate duty]} {
            dict set activity [string map {\\ {}} $name] [list [expr {$rate * 1e-12}] $duty]
        } elseif {[string match set* $line]} {
            close $file
            error "recover: $path has a line that is not read: $line"
        }
    }
    close $file
    if {![dict size $activity]} {
        error "recover: $path holds no activity"
    }
    return $activity
}

proc apply_activity {activity} {
    set matched 0
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![dict exists $activity $name]} continue
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr matched
    }
    foreach port [all_inputs] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {![dict exists $activity $name]} continue
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
        incr matched
    }
    puts "recover: activity of $matched pins and input ports set, of [dict size $activity] in the file"
}

# The full report before and after, and a line for each step between
proc report_typical_power {label {full 0}} {
    if {$::activity_file eq ""} return
    apply_activity $::activity
    if {$full} {
        puts "recover: $label power at the typical corner"
        report_power -scene typical -digits 4
    }

    # Totals of the design, then of the sequential, combinational, clock,
    # macro and pad groups, four figures each
    set power [sta::design_power [sta::find_scene typical]]
    set cells [expr {[lindex $power 3] - [lindex $power 19] - [lindex $power 23]}]
    puts [format "recover: %-7s power %.3f mW, standard cells %.3f mW, their leakage %.4f mW" \
              $label [expr {[lindex $power 3] * 1e3}] [expr {$cells * 1e3}] \
              [expr {([lindex $power 2] - [lindex $power 18] - [lindex $power 22]) * 1e3}]]
}

# ----------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------

set started [clock milliseconds]
time_extracted
set unit_cells {}
if {$unit_margin ne ""} {
    set unit_first [unit_slacks]
    set unit_start $unit_first
    set unit_cells [unit_cone]
    puts "recover: [dict size $unit_first] endpoints of $::env(CONTROL_UNITS), [dict size $unit_cells] cells in their cones"
}
set start [report_timing_state before]
report_cells before
if {$activity_file ne ""} {
    set activity [read_activity $activity_file]
}
report_typical_power before 1
set masters_at_start [masters]

# Every trial holds setup and hold at their floors, or where they arrive
# if that is lower, and keeps a tenth of the slew, load and fanout limits
# free, as the ECO stage's repair does. That tenth covers the timer's
# drift over thousands of incremental updates and the estimated wires of
# changed nets. Once routed, the layout need only stay within the
# electrical limits, and a slack that arrived under its floor may lie up
# to 0.5 ps lower, since rerouted nets beside its path move it by some
# tenths of a ps.
set start_misses [limit_misses]
set limits {}
set routed_limits {}
foreach {item floor} [list setup $setup_floor hold_slow $hold_floor hold_fast $hold_floor] {
    set value [dict get $start $item]
    dict set limits $item [expr {min($floor, $value)}]
    dict set routed_limits $item [expr {$value < $floor ? $value - 0.5 : $floor}]
    if {$value < $floor} {
        puts [format "recover: %s starts at %.1f ps, under its floor of %.1f ps, and is held there" $item $value $floor]
    }
}
foreach item {slew cap fanout} {
    set value [dict get $start $item]
    dict set limits $item [expr {min(0.1, $value)}]
    dict set routed_limits $item [expr {min(0.0, $value)}]
}
puts "recover: limits [join [lmap {item limit} $limits {format "%s %.2f" $item $limit}] {, }]"

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

# The twin has the same footprint, and the extracted wires stay valid, so
# no net is routed again.
proc recover_flavor {} {
    set ::flavor_cells {}
    foreach inst [logic_cells] {
        if {[flavor_of [$inst getMaster]] eq "L" && ![fixed_cell $inst] && [rvt_twin [$inst getMaster]] ne ""} {
            lappend ::flavor_cells [$inst getName]
        }
    }
    puts "recover: flavor  [llength $::flavor_cells] LVT cells have an RVT twin"
    recover flavor
    report_timing_state flavor
    report_typical_power flavor
}

proc recover_size {} {
    set ::size_cells {}
    foreach inst [logic_cells] {
        if {![fixed_cell $inst] && [smaller_size [$inst getMaster]] ne ""} {
            lappend ::size_cells [$inst getName]
        }
    }
    puts "recover: size    [llength $::size_cells] cells have a smaller drive"
    recover size
    report_timing_state size
    report_typical_power size
}

proc recover_buffers {} {
    set ::buffer_cells {}
    foreach inst [logic_cells] {
        if {[removable_buffer $inst]} { lappend ::buffer_cells [$inst getName] }
    }
    puts "recover: buffers [llength $::buffer_cells] repair and hold buffers"
    recover buffers
    report_timing_state buffers
    report_typical_power buffers
}

# Resized cells and removed buffers leave nets to be routed again. The
# router follows the edits from the start of the first such step.
proc start_edits {} {
    set ::masters_before [masters]
    set ::pins_before    [net_pins]
    global_route -start_incremental
}

proc route_edits {} {
    set start [clock milliseconds]
    set changed [changed_nets $::masters_before $::pins_before]
    puts "recover: [llength $changed] nets to route"
    destroy_wires $changed
    global_route -end_incremental

    set route_options [list -output_drc $::flow_dir/11_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
    if {[catch {detailed_route {*}$route_options} message]} {
        if {![string match *DRT-1231* $message]} { error $message }

        # A smaller cell can take the access to a pin of an untouched
        # neighbour. The nets around every resized cell are routed afresh.
        puts "recover: $message"
        set boxes {}
        dict for {name master} [masters] {
            if {[dict exists $::masters_before $name] && [resized [dict get $::masters_before $name] $master]} {
                set box [[$::block findInst $name] getBBox]
                lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        destroy_wires [nets_near $boxes 0.3]
        detailed_route {*}$route_options
    }

    # The rule check does not see a net that has no wire at all.
    set open [llength [unrouted_nets]]
    if {$open} {
        error "recover: routing left $open nets without a wire"
    }

    # Fill
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # Check
    drt::check_drc -output_file $::flow_dir/11_drc.rpt
    set markers [$::block findMarkerCategory DRC]
    if {$markers eq "NULL"} {
        error "recover: the rule check left no markers to count"
    }
    if {[$markers getMarkerCount]} {
        error "recover: routing left [$markers getMarkerCount] rule violations, see $::flow_dir/11_drc.rpt"
    }
    dict set ::summary routing [list [llength $changed] 0 0 [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Steps run in the order named. Once the last step that moves pins is
# done, its nets are routed and extracted, so that the steps after it
# time real wires. A routed layout that misses a limit stops the stage
# there, since no later step can mend it. Where routing left an item
# under its trial limit, the steps after it hold the item where it is.
set edits [lsearch -all -inline -regexp $steps {^(size|buffers)$}]
foreach step $steps {
    if {$step eq [lindex $edits 0]} {
        start_edits
    }
    recover_$step
    if {$step eq [lindex $edits end]} {
        route_edits
        time_extracted
        set routed [report_timing_state routed]
        report_typical_power routed
        set misses {}
        dict for {item limit} $routed_limits {
            if {[dict get $routed $item] < $limit} {
                lappend misses [format "%s %.2f under %.2f" $item [dict get $routed $item] $limit]
            }
            dict set limits $item [expr {min([dict get $limits $item], [dict get $routed $item])}]
        }
        if {$unit_margin ne ""} {
            lappend misses {*}[unit_misses]
            dict for {pin slack} [unit_slacks] {
                if {[dict exists $unit_start $pin]} { set slack [expr {min([dict get $unit_start $pin], $slack)}] }
                dict set unit_start $pin $slack
            }
        }
        if {[llength $misses]} {
            error "recover: the routed layout misses its limits: [join $misses {; }]"
        }
    }
}

# ----------------------------------------------------------------------
# After
# ----------------------------------------------------------------------

time_extracted
set final [report_timing_state after]
report_cells after
report_typical_power after 1

# Changes by cell, against the layout as it came
set changes [open $flow_dir/11_recover_changes.rpt w]
set counts {}
set now [masters]
dict for {name master} $masters_at_start {
    if {![dict exists $now $name]} {
        puts $changes "$name $master removed"
        dict incr counts removed
    } elseif {[dict get $now $name] ne $master} {
        set kind [expr {[resized $master [dict get $now $name]] ? "downsized" : "swapped"}]
        puts $changes "$name $master [dict get $now $name]"
        dict incr counts $kind
    }
}
close $changes
puts "recover: changed cells [join [lmap kind {swapped downsized removed} {format "%s %d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]}] {, }]"
dict for {label values} $summary {
    puts [format "recover: summary %-8s %6d kept %6d refused %6d undone %8.1f s" $label {*}$values]
}

report_corner_slacks {slow fast}
report_checks -path_delay max -group_path_count 5 -digits 1 > $flow_dir/11_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $flow_dir/11_hold.rpt
report_insertion clk_core slow 350
puts "antenna: [check_antennas -report_file $flow_dir/11_antenna.rpt] nets over the rules"
report_design_area
puts [format "recover: took %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# The layout is written only once it holds every limit.
set misses {}
dict for {item limit} $routed_limits {
    if {[dict get $final $item] < $limit} {
        lappend misses [format "%s %.2f under %.2f" $item [dict get $final $item] $limit]
    }
}
lappend misses {*}[unit_misses]
dict for {item count} [limit_misses] {
    if {$count > [dict get $start_misses $item]} {
        lappend misses "$item over the limit at $count pins, [dict get $start_misses $item] before"
    }
}
if {[llength $misses]} {
    error "recover: the recovered layout misses its limits: [join $misses {; }]"
}
check_spares

write_db      $flow_dir/11_recover.odb
write_def     $flow_dir/11_recover.def
write_verilog $flow_dir/11_recover.v
