# Netlist of a layout

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $env(EQUIV_DEF)

# Write the logic without fill, decap and antenna cells
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp} $env(EQUIV_VERILOG)
puts "def_netlist: wrote $env(EQUIV_VERILOG)"
