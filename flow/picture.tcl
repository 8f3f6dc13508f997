# Layout picture from a DEF

set pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk_lib/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_lib/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $pdk_lib/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros over the TopMetal1 straps, without the Metal1 rails
set options [list {Nets/Power false} {Nets/Ground false} {Layers/Metal1 false}]
if {[info exists ::env(PICTURE_NO_ROUTING)]} {
  lappend options {Nets/Signal false} {Nets/Clock false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE_PNG)
