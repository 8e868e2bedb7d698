# ----------------------------------------------------------------------
# utilization_core_resized.tcl    Placed layout on a resized core
# ----------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BAD_DEF_IN)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set scale $::env(BAD_CORE_SCALE)

# Shrunk: the rows of the top eighth are taken away, so the same cells
# stand on 88% of the planned core.
if {$scale < 1.0} {
    set top [expr {[$core yMin] + $scale * [$core dy]}]
    set removed 0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] > $top} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    puts "utilization_core_resized: $removed rows removed"
}

# Grown: the die and the rows are extended upwards by an eighth, so the
# same cells stand on 112% of the planned core.
if {$scale > 1.0} {
    set rows  [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
    set last  [lindex $rows end]
    set site  [$last getSite]
    set pitch [$site getHeight]
    set box   [$last getBBox]
    set added [expr {int(ceil(($scale - 1.0) * [$core dy] / double($pitch)))}]
    set die   [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $added * $pitch}]]
    set orient [$last getOrient]
    for {set index 1} {$index <= $added} {incr index} {
        set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
        odb::dbRow_create $block "grown_$index" $site [$box xMin] [expr {[$box yMin] + $index * $pitch}] \
            $orient HORIZONTAL [$last getSiteCount] [$site getWidth]
    }
    puts "utilization_core_resized: $added rows added"
}

write_def $::env(BAD_DEF_OUT)
