# Library setup shared by every stage

source [file join [file dirname [info script]] settings.tcl]

set ::pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::macro_512 RM_IHPSG13_1P_512x64_c2_bm_bist
set ::macro_256 RM_IHPSG13_1P_256x32_c2_bm_bist
set ::out $::env(FLOW_OUT)

# Read the technology, cells and macros
read_lef $::pdk_lib/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::pdk_lib/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $::macro_512 $::macro_256] {
  read_lef $::pdk_lib/sg13g2_sram/lef/$macro.lef
}

# Read both timing corners
define_corners slow fast
read_liberty -corner slow $::pdk_lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::pdk_lib/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [list $::macro_512 $::macro_256] {
  read_liberty -corner slow $::pdk_lib/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $::pdk_lib/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Load a saved stage
proc load_stage {name} {
  read_db $::out/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
}

# Save a stage
# The DEF for other readers gets the grid's generated vias as rectangles.
set ::flow_dir [file dirname [info script]]
proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.router.def
  puts [exec python3 $::flow_dir/expand_vias.py $::out/$name.router.def $::out/$name.def]
}

# Cells that layout must not add
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdfbbp_1 sg13g2_dfrbp_* sg13g2_sdfrbp_*}
