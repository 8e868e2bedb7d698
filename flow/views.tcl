# ----------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block
# ----------------------------------------------------------------------

set views_dir $::env(VIEWS_DIR)

# A timing session loads its own corner's libraries alone, because with
# several loaded every model takes the slow clock-to-output.
set corner_of {SS slow TT typical FF fast}
if {[info exists ::env(VIEWS_CORNER)]} {
    set step    timing
    set view    $::env(VIEWS_CORNER)
    set corners [list [dict get $corner_of $view]]
} elseif {[info exists ::env(VIEWS_MODE)]} {
    set step    constraints
    set corners {slow}
} else {
    set step    abstract
    set corners {slow}
}
set clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl

read_db $::env(VIEWS_LAYOUT).odb
set block [ord::get_db_block]

# The writer's first line names its own build, which would set the
# committed copies apart after a tool update alone, so the project's note
# takes its place.
proc restamp {path open close {insert {}}} {
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    while {[llength $lines] && [string first $open [string trim [lindex $lines 0]]] == 0} {
        set lines [lrange $lines 1 end]
    }
    if {[llength $insert]} {
        lassign $insert pattern text
        set at [lsearch -regexp $lines $pattern]
        if {$at < 0} { error "views: $path has no line matching $pattern" }
        set lines [linsert $lines $at {*}[split $text \n]]
    }
    set file [open $path w]
    puts $file "$open $::env(VIEWS_NOTE)$close"
    puts $file [join $lines \n]
    close $file
}

# ----------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------

if {$step eq "abstract"} {
    # Every layer that the block uses is closed over the whole die, since
    # M1 to M7 carry its signals and M8 and M9 its grid. The M9 straps
    # stay open as the supply pins.
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    restamp $views_dir/$top.lef "#" ""

    # Fill and tap cells connect to nothing and have no timing view.
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $physical} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
    puts "views: netlist leaves out [join [lsort $physical] {, }]"
    write_verilog -remove_cells $physical $views_dir/$top.v
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# A mode's constraints are handed off as written in constraints/, with
# their comments and reasons. Each port budget names the register nearest
# the mean clock arrival on the extracted layout, so the file needs no
# sourced script. Those registers are leaf pins of the routed netlist.
if {$step eq "constraints"} {
    set mode   $::env(VIEWS_MODE)
    set source $::env(SDC_[string toupper $mode])
    read_spef $views_dir/spef/${top}_SS.spef
    read_sdc $source
    set_propagated_clock [all_clocks]

    set file [open $source]
    set lines [split [read -nonewline $file] \n]
    close $file

    set edges {}
    set handed {}
    foreach line $lines {
        if {[regexp {^\s*source\s} $line]} continue
        if {$line eq "" && [lindex $handed end] eq ""} continue
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            set words [set ::$name]
            if {![dict exists $words -reference_pin]} {
                error "views: $clock has no reference register, so its tree is not built"
            }
            set pin [get_full_name [dict get $words -reference_pin]]
            lappend handed "# Budgets of $clock count from its arrival at $pin."
            dict set edges "{*}\$$name" "-clock $clock -reference_pin \[get_pins {$pin}\]"
            continue
        }
        set line [string map $edges $line]
        if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
            error "views: $source: no plain form for: $line"
        }
        lappend handed $line
        if {[llength $handed] == 3} {
            lappend handed "# Written by make views from $source for the routed layout. Do not edit."
        }
    }
    lappend handed "" \
        "# ----------------------------------------------------------------------" \
        "# Clock trees" \
        "# ----------------------------------------------------------------------" \
        "" \
        "set_propagated_clock \[all_clocks\]"

    set file [open $views_dir/sdc/$mode.sdc w]
    puts $file [join $handed \n]
    close $file
}

# ----------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's file holds
# the same wires. The platform's wire script is left out, because it
# rewrites the via resistances that the database holds. The layout tool's
# timer is set to time each input of a gate alone, as sign-off does
# (VIEWS_TIMER).
if {$step eq "timing"} {
    source $::env(VIEWS_TIMER)
    set corner [lindex $corners 0]
    set spef   $views_dir/spef/${top}_$view.spef
    set model  $views_dir/lib/${top}_$view.lib
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner $corner $spef

    # The constraints come after the wires, so that the port budgets
    # count from the extracted mean clock arrival.
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    report_corner_slacks $corners
    write_timing_model -corner $corner -library_name ${top}_$view $model

    # The writer gives no operating conditions. The model takes those of
    # the kit's library at its corner, so that the chip's timer can match
    # it to its own corner.
    set kit  [open [lindex $::env(LIB_[string toupper $corner]) 0] rb]
    set text [read $kit]
    close $kit
    if {[string range $text 0 1] eq "\x1f\x8b"} { set text [zlib gunzip $text] }
    if {![regexp {operating_conditions\s*\(\s*"?([\w.]+)"?\s*\)\s*\{([^\}]*)\}} $text -> condition body]} {
        error "views: the kit's $corner library gives no operating conditions"
    }
    set group "  operating_conditions ($condition) \{"
    foreach attribute {process temperature voltage} {
        if {![regexp "$attribute\\s*:\\s*(\[-0-9.eE+\]+)" $body -> value]} {
            error "views: the kit's conditions $condition give no $attribute"
        }
        append group "\n    $attribute : $value;"
    }
    append group "\n  \}\n  default_operating_conditions : $condition;"
    restamp $model "/*" " */" [list {^\s*lu_table_template} $group]
}
