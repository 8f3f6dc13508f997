# Stowe-CSC sign-off, one flat level
include = "signoff/stowe_csc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/stowe_csc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are inserted after the floorplan"

# Reset pin, sampled by the two-stage synchronizer in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, asserted and released through the reset synchronizer"

[power]
mode = "func"
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
