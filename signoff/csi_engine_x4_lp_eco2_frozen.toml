# Frozen table of ECO 2 against the spare-cell base's routed database, and goals on its figures

[frozen]
start = "build/csi_engine_x4_lp_spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M1", "V0", "V5", "V6", "V7", "V8", "M6", "M7", "M8", "M9"]
reason = "ECO 2 is a metal-only change: it rewires nine spare gates of the base and moves eight pins, with new wiring on M2 to M5 and V1 to V4 alone, so the base layers, the clock tree, the pins and every other mask stay as the base has them"

# No cell may be added, removed, moved or resized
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

# The nets that the mapping changes: the 16 QN nets of the two counters, which gain a NOR4 input, the two enable
# nets that lose their sinks, the eight new nets of the two saturation gates and the tie nets of the four clusters
# whose spares are used
[[goal]]
figure = "nets_rerouted"
max = 31
