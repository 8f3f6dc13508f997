# Stowe-CSC sign-off, one flat level
include = ["signoff/stowe_csc.limits.toml", "signoff/power/$power_run.toml", "signoff/power/$power_run.macros.toml"]
design = "design.json"
patience = 3

# The run whose activity gives power: workload for sign-off, idle and
# window for the power ratios of the specification
[vars]
power_run = "workload"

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

# Own memory models, which add fault injection to the kit's pin behaviour
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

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

# Reserved tag bits of the pixel stream
[[allow]]
what = "unread_input"
names = ["pix_data[54]", "pix_data[55]", "pix_data[56]", "pix_data[57]", "pix_data[58]", "pix_data[59]", "pix_data[60]", "pix_data[61]", "pix_data[62]", "pix_data[63]"]
reason = "bits 63:54 of a beat's tag are reserved and ignored by the interface"
