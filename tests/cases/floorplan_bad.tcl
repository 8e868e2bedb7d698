# ----------------------------------------------------------------------
# floorplan_bad.tcl    Placed layout with a turned macro and a stray pin
# ----------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BAD_DEF_IN)

set block [ord::get_db_block]

# An even delay-line buffer turned to face west, away from its multipliers
foreach inst [$block getInsts] {
    if {[string match *u_buf_e0* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# A sample pin moved from the west edge to the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm {smp_i[0]}] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set y [$box yMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
}

write_def $::env(BAD_DEF_OUT)
