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

# M8 and M9 carry no resistance in the kit's technology file; these are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The macros carry no power data, so each gets its planned figure in watts.
set macro_power {fakeregfile_64x64 3.0e-3 fakeregfile_32x46 2.0e-3 fakeram7_256x32 1.5e-3}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}

# Cells switch at the default activity until the workload's is at hand.
set_power_activity -global -activity 0.1
report_power

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

# One site per rail every 50 um, VSS at 25 um from the die origin and VDD
# 25 um further on both axes, each a 16 um pad fed at the rail's voltage.
set pitch 50.0
set pad   16.0
set supply 0.70
set lanes {-5.0 0.0 5.0}
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set sources {}
foreach {net first volts} [list VSS 25.0 0.0 VDD 50.0 $supply] {
    set file [open $flow_dir/bumps_$net.csv w]
    set points {}
    for {set x $first} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y $first} {$y < $height} {set y [expr {$y + $pitch}]} {
            puts $file "$x,$y,[expr {int($pad)}],$volts"
            foreach lane $lanes {
                foreach row $lanes {
                    set strap [expr {$x + $lane}]
                    set cross [expr {$y + $row}]
                    if {$strap > $core_x0 && $strap < $core_x1 && $cross > $core_y0 && $cross < $core_y1} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap $cross]
                    }
                }
            }
        }
    }
    close $file
    dict set sources $net $points
}

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $flow_dir/bumps_$net.csv \
        -voltage_file $flow_dir/ir_$net.csv
}

# The same feed points for the sign-off configuration's [power] table
set file [open $flow_dir/power_sources.toml w]
dict for {net points} $sources {
    puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file
