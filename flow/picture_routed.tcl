# ----------------------------------------------------------------------
# picture_routed.tcl    Image of the routed layout from its DEF
# ----------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells, so the picture leaves them out.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
