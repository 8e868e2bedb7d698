# ----------------------------------------------------------------------
# utilization_small_core.tcl    Placed layout on a core 12% too short
# ----------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BAD_DEF_IN)

# The rows of the top eighth of the core are taken away, so the same
# cells stand on a core of 88% of the planned area.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set top   [expr {[$core yMin] + 0.88 * [$core dy]}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "utilization_small_core: $removed rows removed"

write_def $::env(BAD_DEF_OUT)
