# ----------------------------------------------------------------------
# ir_drop.tcl    Static drop of both rails at the typical corner
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)
set flow_dir $::env(FLOW_DIR)

foreach lib [concat $::env(LIB_TYPICAL) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $flow_dir/$::env(IR_STAGE).odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Resistance
# ----------------------------------------------------------------------

# Ohms per square and per cut from the kit's extraction values (per um at
# each layer's minimum width). The kit gives M8, M9 and V9 none, so they
# take the values of M7 and V8; the technology file's own M8 and M9 are
# far lower and hid most of the drop on the top straps.
set sheet {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463
    M6 0.380  M7 0.401  M8 0.401  M9 0.401
}
set cut {
    V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8
    V6 8.2   V7 8.2   V8 6.3   V9 6.3
}
foreach {layer ohms} [concat $sheet $cut] {
    [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# IR_POWER names a per-instance power table (instance, cell, internal,
# switching, leakage, total in W) from the workload, such as the sign-off
# power run's instances.tsv. Without it the cells switch at the default
# activity of 0.1.
#
# The macros carry no power data in the specification, which gives each
# a planned figure. IR_MACROS = plan takes that figure alone; = table adds
# it to the macro's power in the table, which counts the 1.345 pJ per
# clock edge of the macros' Liberty views.
set macro_plan {fakeregfile_64x64 3.0e-3 fakeregfile_32x46 2.0e-3 fakeram7_256x32 1.5e-3}
set macro_mode [expr {[info exists ::env(IR_MACROS)] ? $::env(IR_MACROS) : "plan"}]

set table {}
if {[info exists ::env(IR_POWER)] && $::env(IR_POWER) ne ""} {
    set file [open $::env(IR_POWER)]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line "\t"]
        dict set table [lindex $fields 0] [lindex $fields 5]
    }
    close $file
} else {
    set_power_activity -global -activity 0.1
}

set cell_watts  0.0
set macro_watts 0.0
set unlisted    0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set key    [string map {\\ {}} $name]
    set master [[$inst getMaster] getName]
    set watts  ""
    if {[dict exists $table $key]} {
        set watts [dict get $table $key]
    }
    if {[dict exists $macro_plan $master]} {
        set plan [dict get $macro_plan $master]
        set watts [expr {$macro_mode eq "table" && $watts ne "" ? $watts + $plan : $plan}]
        set macro_watts [expr {$macro_watts + $watts}]
    } elseif {$watts ne ""} {
        set cell_watts [expr {$cell_watts + $watts}]
    } else {
        if {[dict size $table] > 0 && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            incr unlisted
        }
        continue
    }
    set_pdnsim_inst_power -inst $name -power $watts
}
puts [format "ir_drop: macros %.2f mW (%s), cells %.2f mW from the table, %d cells not in it" \
          [expr {$macro_watts * 1e3}] $macro_mode [expr {$cell_watts * 1e3}] $unlisted]

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

# One site per rail every 50 um, VSS at 25 um from the die origin and VDD
# 25 um further on both axes, each a 16 um pad. A site counts when its
# centre lies over the core; the VDD sites on the south and west edges
# are shared with the neighbouring blocks and are left out. A feed point
# sits where an M9 strap of the pad's net crosses an M8 strap of it, both
# wholly under the pad and inside the core.
set pitch  50.0
set pad    16.0
set supply 0.70
set sites  [list VSS 25.0 0.0 VDD 50.0 $supply]

proc um {value} {
    expr {$value / double($::dbu)}
}

# Centre lines and widths of a net's straps on M9 (upright) or M8
proc straps {net layer} {
    set lines {}
    foreach wire [[$::block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$layer eq "M9"} {
                lappend lines [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [$box getDX]]]
            } else {
                lappend lines [list [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] [um [$box getDY]]]
            }
        }
    }
    lsort -unique -real -index 0 $lines
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set sources {}
foreach {net first volts} $sites {
    set columns [straps $net M9]
    set rows    [straps $net M8]
    set size    [lindex [lsort -real [lmap strap [concat $columns $rows] {lindex $strap 1}]] 0]

    set file [open $flow_dir/bumps_$net.csv w]
    set points {}
    for {set x $first} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
        for {set y $first} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
            foreach column $columns {
                lassign $column strap_x strap_w
                if {abs($strap_x - $x) + $strap_w / 2 > $pad / 2 || $strap_x < $core_x0 || $strap_x > $core_x1} continue
                foreach row $rows {
                    lassign $row strap_y strap_h
                    if {abs($strap_y - $y) + $strap_h / 2 > $pad / 2 || $strap_y < $core_y0 || $strap_y > $core_y1} continue
                    puts $file [format "%.3f,%.3f,%.3f,%s" $strap_x $strap_y $size $volts]
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
                }
            }
        }
    }
    close $file
    puts "ir_drop: $net fed at [llength $points] points"
    dict set sources $net $points
}

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $flow_dir/bumps_$net.csv \
        -voltage_file $flow_dir/ir_$net.csv
}

# The same feed points for the sign-off configuration's [power] table
set file [open $flow_dir/power_sources.toml w]
dict for {net points} $sources {
    puts $file "sources.$net = \["
    foreach {a b c} $points {
        puts $file "    [join [lsearch -all -inline -not [list $a $b $c] {}] {, }],"
    }
    puts $file "\]"
}
close $file
