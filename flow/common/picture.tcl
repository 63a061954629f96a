# -----------------------------------------------------------------------------
# picture.tcl    PNG of a layout from its DEF
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set pdk_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $pdk_ref/sg13g2_sram/lef/$macro.lef
    }
}

# Abstracts of hardened blocks, such as the lane in the top
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
        read_lef $lef
    }
}

read_def $::env(DEF)

# Supply wiring would hide the cells, so no metal is drawn.
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
set width 1400
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$hidden $::env(IMAGE)
