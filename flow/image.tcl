# ===========================================================================
# image.tcl : layout picture of a placed level
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Signal wires and the TopMetal2 stripes hide a placement, so only cells,
# macros and the lower supply stripes are drawn. A routed level shows its
# wires and hides only the top supply layer.
if {[info exists ::env(IMAGE_WIRES)]} {
    save_image -width $::env(IMAGE_WIDTH) \
        -display_option {Layers/TopMetal2 false} \
        -display_option {Layers/TopVia2 false} \
        $::env(IMAGE_FILE)
} else {
    save_image -width $::env(IMAGE_WIDTH) \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option {Layers/TopMetal2 false} \
        -display_option {Layers/TopVia2 false} \
        $::env(IMAGE_FILE)
}
