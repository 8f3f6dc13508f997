# Final views

source [file join [file dirname [info script]] common.tcl]
load_stage 8_eco_shift
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Save the routed design before extraction
save_stage final
write_verilog $::out/final.v
write_verilog -include_pwr_gnd $::out/final_power.v

# Check the wiring and the rules once more
check_placement -verbose
check_antennas
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Extract parasitics: final.spef at the rules' own values for the views,
# and final_slow.spef and final_fast.spef as the sign-off reads them
extract_corners final
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Write the abstract for the chip
write_abstract_lef -bloat_occupied_layers $::out/stowe_csc.lef
