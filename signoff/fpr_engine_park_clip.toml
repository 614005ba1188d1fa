include = ["signoff/fpr_engine.limits.toml", "signoff/fpr_engine.common.toml", "signoff/fpr_engine_park_clip.frozen.toml"]
design = "build/fpr_engine_park_clip/design.json"

# the function is release 1.3's, so its resynthesized netlist is the reference
[files]
synth = "build/fpr_engine_park_clip/1_synth.v"
odb = "build/fpr_engine_park_clip/6_final.odb"
gds = "build/fpr_engine_park_clip/6_final.gds"

# Spares are put into use by metal alone, so no cell is added, removed, moved
# or resized. The [frozen] table and the nets_rerouted bound are generated
# from the binding.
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

# pins and outline are frozen, so the abstract is release 1.0's
[[rebuilt]]
committed = "views/fpr_engine.lef"
built = "build/fpr_engine_park_clip/views/fpr_engine.lef"

[[rebuilt]]
committed = "views/park_clip/fpr_engine_slow.lib"
built = "build/fpr_engine_park_clip/views/fpr_engine_slow.lib"

[[rebuilt]]
committed = "views/park_clip/fpr_engine_fast.lib"
built = "build/fpr_engine_park_clip/views/fpr_engine_fast.lib"

[[rebuilt]]
committed = "views/park_clip/binding.txt"
built = "build/fpr_engine_park_clip/views/binding.txt"

[[rebuilt]]
committed = "views/park_clip/scan_chains.txt"
built = "build/fpr_engine_park_clip/views/scan_chains.txt"

[[rebuilt]]
committed = "signoff/fpr_engine_park_clip.frozen.toml"
built = "build/fpr_engine_park_clip/reports/frozen.toml"
