# ----------------------------------------------------------------------
# check_clock_flavour.tcl    Flavor of the clock gates and tree cells
# ----------------------------------------------------------------------

set database [expr {[info exists ::env(FIGURE_DB)] ? $::env(FIGURE_DB) : ""}]
set clock_vt [expr {[info exists ::env(CLOCK_VT)] ? $::env(CLOCK_VT) : ""}]
set flavors  {R L SL}

if {$clock_vt ni $flavors} {
    puts "FAIL  clock_flavour: CLOCK_VT is '$clock_vt', not one of $flavors"
    exit 1
}

if {[catch {
    if {$database eq ""} {
        error "FIGURE_DB is not set"
    }
    if {[string match *.def $database]} {
        foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
            read_lef $lef
        }
        read_def $database
    } else {
        read_db $database
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no block"
    }
} error]} {
    puts "FAIL  clock_flavour: cannot read '$database': $error"
    exit 1
}

proc flavor_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        return $flavor
    }
    return other
}

proc is_clock_gate {master} {
    return [regexp {^ICGx\S+_ASAP7_75t_(R|L|SL)$} [$master getName]]
}

# One signal input and one signal output: a buffer or an inverter
proc is_repeater {master} {
    set inputs  0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {[is_clock_gate [$inst getMaster]]} {
        lappend gates $inst
    }
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

# The walk goes from each clock port through repeaters and clock gates
# and stops at registers, macros and any other logic.
set reached {}
set queue   {}
foreach port {clk_core clk_ring} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL  clock_flavour: $database has no net on the clock port $port"
        exit 1
    }
    lappend queue [$bterm getNet]
}

set logic_sinks {}
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $reached [$net getName]]} continue
    dict set reached [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[is_clock_gate $master] || [is_repeater $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {![$master isSequential]} {
            lappend logic_sinks "[$inst getName] ([$master getName])"
        }
    }
}

# Tree cells drive a reached net and are neither macros, clock gates
# nor registers.
set tree {}
dict for {name net} $reached {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_clock_gate $master] || [$master isSequential]} continue
        dict set tree [$inst getName] $inst
    }
}
set tree [dict values $tree]

# ----------------------------------------------------------------------
# Walk against net types
# ----------------------------------------------------------------------

# A net that the walk reaches and that is not typed CLOCK, or the other
# way round, is listed but does not fail the check.
set typed {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set typed [$net getName] 1
    }
}
set untyped {}
foreach name [dict keys $reached] {
    if {![dict exists $typed $name]} { lappend untyped $name }
}
set unwalked {}
foreach name [dict keys $typed] {
    if {![dict exists $reached $name]} { lappend unwalked $name }
}
puts [format "clock_flavour: %d nets reached from clk_core and clk_ring, %d nets typed CLOCK" \
    [dict size $reached] [dict size $typed]]
if {[llength $untyped]} {
    puts "clock_flavour: [llength $untyped] reached nets not typed CLOCK: [lrange [lsort $untyped] 0 4]"
}
if {[llength $unwalked]} {
    puts "clock_flavour: [llength $unwalked] nets typed CLOCK off the walk: [lrange [lsort $unwalked] 0 4]"
}
if {[llength $logic_sinks]} {
    puts "clock_flavour: [llength $logic_sinks] logic inputs on the clock network: [lrange [lsort $logic_sinks] 0 4]"
}

# ----------------------------------------------------------------------
# Counts and verdict
# ----------------------------------------------------------------------

set failures {}
foreach {kind label cells} [list clock_gates "clock gates" $gates tree_cells "tree cells" $tree] {
    set counts    [dict create R 0 L 0 SL 0]
    set offenders {}
    foreach inst $cells {
        set master [$inst getMaster]
        set flavor [flavor_of $master]
        dict incr counts $flavor
        if {$flavor ne $clock_vt} {
            lappend offenders "[$inst getName] ([$master getName])"
        }
    }
    dict for {flavor count} $counts {
        puts "FIGURE ${kind}_$flavor $count"
    }

    if {[llength $cells] == 0} {
        lappend failures "FAIL  clock_flavour: $database has no $label"
    } elseif {[llength $offenders]} {
        lappend failures [format "FAIL  clock_flavour: %d of %d %s not %s: %s" [llength $offenders] \
            [llength $cells] $label $clock_vt [join [lrange [lsort $offenders] 0 4] ", "]]
    }
}

if {[llength $failures]} {
    puts [join $failures \n]
    exit 1
}
puts [format "PASS  clock_flavour: %d clock gates and %d tree cells, all %s" \
    [llength $gates] [llength $tree] $clock_vt]
