# Stowe-CSC release 1.5.1 sign-off: the metal-only change on release 1.5
include = ["signoff/stowe_csc.toml"]
name = "stowe_csc_eco"

[frozen]
start = "build/base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
# Layers that must stay as they were: the grid's TopMetal1 and all above.
# Metal1 to Metal5 and their vias may change.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.5.1 changes the wiring on Metal1 to Metal5 alone, on the base layers and grid of release 1.5"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
