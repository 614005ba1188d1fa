include = ["signoff/fpr_engine.limits.toml", "signoff/fpr_engine.common.toml"]
design = "design.json"

# the function is that of the layout without spares, so its netlist is the reference
[files]
synth = "build/fpr_engine/1_synth.v"
odb = "build/fpr_engine_spares/6_final.odb"
gds = "build/fpr_engine_spares/6_final.gds"

[frozen]
start = "build/fpr_engine/6_final.odb"
keep = ["netlist", "logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells and their tie nets are the only additions; their inputs are tied, their outputs open, and their clock pins tied low, so they join no net of the layout without them"

# Spares are added and nothing of the layout without them moves, goes or changes size.
# cells_added is the length of the committed spare listing.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 2200

[[goal]]
figure = "nets_rerouted"

# pins and outline are frozen, so the abstract is that of the layout without spares
[[rebuilt]]
committed = "views/fpr_engine.lef"
built = "build/fpr_engine_spares/views/fpr_engine.lef"

[[rebuilt]]
committed = "views/spares/fpr_engine_slow.lib"
built = "build/fpr_engine_spares/views/fpr_engine_slow.lib"

[[rebuilt]]
committed = "views/spares/fpr_engine_fast.lib"
built = "build/fpr_engine_spares/views/fpr_engine_fast.lib"

[[rebuilt]]
committed = "views/spares/spare_cells.txt"
built = "build/fpr_engine_spares/reports/spare_cells.txt"

[[rebuilt]]
committed = "views/spares/spare_clocks.txt"
built = "build/fpr_engine_spares/reports/spare_clocks.txt"
