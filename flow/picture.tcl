# Layout picture from a DEF

set pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk_lib/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_lib/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $pdk_lib/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
if {[info exists ::env(PICTURE_NO_ROUTING)]} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
