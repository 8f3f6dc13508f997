# Timing view of the block at one corner

# Each corner is written in a session of its own, because with several
# corners loaded a view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(FLOW_OUT)
array set cell_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $pdk_lib/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_lib/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $pdk_lib/sg13g2_sram/lef/$macro.lef
  read_liberty $pdk_lib/sg13g2_sram/lib/${macro}_$sram_lib($corner).lib
}
read_liberty $pdk_lib/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_lib($corner).lib
read_db $out/final.odb

# Time the functional mode on the extracted wires, without port drivers
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/func.sdc
read_spef $out/final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model $out/stowe_csc_$corner.lib
