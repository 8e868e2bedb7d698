# ----------------------------------------------------------------------
# compare_views.tcl    Timing models against the routed layout's timing
# ----------------------------------------------------------------------

set side $::env(VIEWS_COMPARE)
if {$side ni {layout model table}} {
    error "compare_views: VIEWS_COMPARE is $side, not layout, model or table"
}

# Ports of each interface, with their clock
set samples {
    smp_valid     input   clk_core
    smp_i[0]      input   clk_core
    gain_strobe   output  clk_core
    gain_code[0]  output  clk_core
    sts_ready     input   clk_core
    sts_valid     output  clk_core
    sts_rssi[0]   output  clk_core
    ring_in[0]    input   clk_ring
    ring_out[0]   output  clk_ring
}
set figures {
    input   {setup hold}
    output  {clock_to_output early_clock_to_output}
}

# A figure agrees where the model is at most 1 ps optimistic and at most
# 5 ps pessimistic, so that the chip never sees more margin than the
# block has and loses little. The model is pessimistic where its setup,
# hold or clock-to-output is larger, or its early clock-to-output smaller.
set optimism_ps  1.0
set pessimism_ps 5.0

# ----------------------------------------------------------------------
# Timing of one port
# ----------------------------------------------------------------------

# The figure of the model's arc, from the worst path through the port:
# setup and hold as the model's checks count them against the clock port,
# and clock-to-output from the clock port. Every line that the figure
# needs must be read, or the figure is not given.
proc port_figure {port direction figure} {
    set delay [expr {$figure in {setup clock_to_output} ? "max" : "min"}]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    sta::redirect_string_begin
    report_checks $through [get_ports $port] -path_delay $delay -format full -digits 3
    set report [sta::redirect_string_end]

    set edges {}
    set latencies {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.+?)\s*$} $line -> step time label]} {
            switch -regexp -- $label {
                {^clock \S+ \((rise|fall) edge\)$}  { lappend edges $time }
                {^clock network delay}               { lappend latencies $step }
                {^input external delay$}             { set external $step }
                {^library (setup|hold) time$}        { set check $step }
            }
        }
        if {![info exists arrival]} { regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line -> arrival }
    }
    if {![info exists arrival] || [llength $edges] != 2 || [llength $latencies] != 2} {
        error "$port $figure: no path could be read from the report:\n$report"
    }
    lassign $edges launch
    lassign $latencies launch_latency capture_latency
    if {$direction eq "output"} {
        return [expr {$arrival - $launch}]
    }
    if {![info exists external] || ![info exists check]} {
        error "$port $figure: the report gives no external delay or library check:\n$report"
    }
    set data [expr {$arrival - $launch - $launch_latency - $external}]
    if {$figure eq "setup"} {
        return [expr {$data - $capture_latency - $check}]
    }
    return [expr {$capture_latency + $check - $data}]
}

proc write_figures {path} {
    set file [open $path w]
    foreach {port direction clock} $::samples {
        foreach figure [dict get $::figures $direction] {
            puts $file [format "%-14s %-22s %9.2f" $port $figure [port_figure $port $direction $figure]]
        }
    }
    close $file
}

# ----------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------

# The layout is timed flat with its own corner's libraries and SPEF and
# the constraints that the model was written from.
if {$side eq "layout"} {
    set_thread_count $::env(THREADS)
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    set role [dict get {SS SLOW TT TYPICAL FF FAST} $::env(VIEWS_CORNER)]
    foreach lib [concat $::env(LIB_$role) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_def $::env(VIEWS_DEF)
    read_spef $::env(VIEWS_SPEF)
    read_sdc $::env(VIEWS_SDC)
    write_figures $::env(VIEWS_OUT)
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The model and the abstract stand alone in a cell of the same ports,
# with the clocks, loads and derates of the same constraints and no
# external delay or uncertainty. The derates scale the model's
# clock-to-output as they scale the block's own cells, and leave its
# setup and hold, which the writer took with the derates in force, as
# they are. The macro derates name cells that the model hides.
if {$side eq "model"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEWS_LEF)
    read_liberty $::env(VIEWS_MODEL)
    set library [file rootname [file tail $::env(VIEWS_MODEL)]]
    set top     $::env(DESIGN_TOP)

    set ports {}
    set connections {}
    set ports_of [[lindex [get_lib_cells $library/$top] 0] liberty_port_iterator]
    while {[$ports_of has_next]} {
        set port [$ports_of next]
        if {[$port is_pwr_gnd]} continue
        set name [get_name $port]
        set range ""
        set member $port
        if {[$port is_bus]} {
            set indices {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                regexp {\[(\d+)\]$} [get_name $member] -> index
                lappend indices $index
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend ports "[sta::liberty_port_direction $member] $range$name"
        lappend connections ".$name\($name\)"
    }
    $ports_of finish
    set wrapper [file rootname $::env(VIEWS_OUT)].v
    set file [open $wrapper w]
    puts $file "module ${top}_wrapper ([join [lmap port $ports { lindex $port end }] {, }]);"
    foreach port $ports { puts $file "  $port;" }
    puts $file "  $top block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_wrapper

    set file [open $::env(VIEWS_SDC)]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(create_clock|set_load)\s} $line] ||
            [regexp {^\s*set_timing_derate\s[^$\[]*$} $line]} { eval $line }
    }
    close $file
    set_propagated_clock [all_clocks]
    foreach {port direction clock} $samples {
        set_${direction}_delay 0 -clock $clock [get_ports $port]
    }
    write_figures $::env(VIEWS_OUT)
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

if {$side eq "table"} {
    proc read_figures {path} {
        set found {}
        set file [open $path]
        foreach line [split [string trim [read $file]] \n] {
            if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
                error "$path: unread line: $line"
            }
            dict set found [lrange $line 0 1] [lindex $line 2]
        }
        close $file
        return $found
    }
    set passed 0
    set failed 0
    set corners $::env(VIEWS_CORNERS)
    set rows {}
    foreach corner $corners {
        set model  [read_figures $::env(VIEWS_DIR)/model_$corner.txt]
        set layout [read_figures $::env(VIEWS_DIR)/layout_$corner.txt]
        foreach {port direction clock} $samples {
            foreach figure [dict get $figures $direction] {
                set key [list $port $figure]
                if {![dict exists $model $key] || ![dict exists $layout $key]} {
                    puts "FAIL  $corner/$port/$figure: not measured on both sides"
                    incr failed
                    continue
                }
                set modelled [dict get $model $key]
                set measured [dict get $layout $key]
                set gap [expr {$modelled - $measured}]
                dict set rows $key $corner [list $modelled $measured $gap]
                set pessimism [expr {$figure eq "early_clock_to_output" ? -$gap : $gap}]
                if {$pessimism >= -$optimism_ps && $pessimism <= $pessimism_ps} {
                    incr passed
                } else {
                    incr failed
                    puts [format "FAIL  %s/%s/%s: model %.2f ps, layout %.2f ps, %.2f ps %s" $corner $port $figure $modelled $measured \
                              [expr {abs($pessimism)}] [expr {$pessimism > 0 ? "pessimistic" : "optimistic"}]]
                }
            }
        }
    }
    set header [format "%-14s %-22s" port figure]
    foreach corner $corners { append header [format " %10s %10s %7s" "$corner model" "layout" "gap"] }
    puts $header
    dict for {key values} $rows {
        set line [format "%-14s %-22s" {*}$key]
        foreach corner $corners {
            if {[dict exists $values $corner]} {
                append line [format " %10.2f %10.2f %+7.2f" {*}[dict get $values $corner]]
            } else {
                append line [format " %10s %10s %7s" - - -]
            }
        }
        puts $line
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}
