# ===========================================================================
# image.tcl : layout picture of a placed level
# ===========================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Signal wires and the TopMetal2 stripes hide the floorplan, so only cells,
# macros and the lower supply stripes are drawn.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Layers/TopVia2 false} \
    $::env(IMAGE_FILE)
