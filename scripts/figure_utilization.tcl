# ----------------------------------------------------------------------
# figure_utilization.tcl    Core utilization of a placed or routed DEF
# ----------------------------------------------------------------------

if {[catch {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(FIGURE_DEF)
} error]} {
    puts "FAIL  utilization: cannot read $::env(FIGURE_DEF): $error"
    exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Standard cells, taps and macros count; filler and decap cells do not.
set cells  0
set area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    incr cells
}
set core_area [expr {[$core dx] * double([$core dy])}]
if {$cells == 0 || $core_area <= 0} {
    puts "FAIL  utilization: $::env(FIGURE_DEF) holds no cells or no core"
    exit 1
}

set utilization [expr {100.0 * $area / $core_area}]
puts [format "utilization: %d cells and macros, %.1f um2 in a core of %.1f um2" \
    $cells [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
puts [format "FIGURE utilization_pct %.1f" $utilization]

# A figure under the band means that the outline is larger than the
# specification's density gives.
if {$utilization > $::env(FIGURE_MAX)} {
    puts [format "FAIL  utilization: %.1f%% is above the band's top of %s%%" $utilization $::env(FIGURE_MAX)]
    exit 1
}
if {$utilization < $::env(FIGURE_MIN)} {
    puts [format "FAIL  utilization: %.1f%% is below the band's floor of %s%%" $utilization $::env(FIGURE_MIN)]
    exit 1
}
puts [format "PASS  utilization: %.1f%% within %s%% to %s%%" $utilization $::env(FIGURE_MIN) $::env(FIGURE_MAX)]
