include = ["signoff/fpr_engine.limits.toml", "signoff/fpr_engine.common.toml", "signoff/fpr_engine_holdoff.frozen.toml"]
design = "build/fpr_engine_holdoff/design.json"

[files]
synth = "build/fpr_engine_holdoff/1_synth.v"
odb = "build/fpr_engine_holdoff/6_final.odb"
gds = "build/fpr_engine_holdoff/6_final.gds"

# An ECO moves no cell of release 1.0, and adds about 1% of its cells at most.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# pins and outline are frozen, so the abstract is release 1.0's
[[rebuilt]]
committed = "views/fpr_engine.lef"
built = "build/fpr_engine_holdoff/views/fpr_engine.lef"

[[rebuilt]]
committed = "views/holdoff/fpr_engine_slow.lib"
built = "build/fpr_engine_holdoff/views/fpr_engine_slow.lib"

[[rebuilt]]
committed = "views/holdoff/fpr_engine_fast.lib"
built = "build/fpr_engine_holdoff/views/fpr_engine_fast.lib"

# the except list of [frozen] is generated from the patch stage's report
[[rebuilt]]
committed = "signoff/fpr_engine_holdoff.frozen.toml"
built = "build/fpr_engine_holdoff/reports/frozen.toml"
