# Stowe-CSC layout constraints

# Time the functional mode
source [file join [file dirname [info script]] func.sdc]

# Leave scan_en free
# Layout then also times the scan paths from each Q to the next SCD under
# clk, whose tree the shift clock shares below the clock mux, so hold on
# the chains is repaired as well. Sign-off holds scan_en by case analysis
# in each mode.
unset_case_analysis [get_ports scan_en]
