include = ["signoff/fpr_engine_compact.limits.toml", "signoff/fpr_engine.common.toml"]
design = "design.json"

[files]
synth = "build/fpr_engine_compact_base/1_synth.v"
odb = "build/fpr_engine_compact/6_final.odb"
gds = "build/fpr_engine_compact/6_final.gds"

# the committed views are those of this layout
[[rebuilt]]
committed = "views/compact/fpr_engine.lef"
built = "build/fpr_engine_compact/views/fpr_engine.lef"

[[rebuilt]]
committed = "views/compact/fpr_engine_slow.lib"
built = "build/fpr_engine_compact/views/fpr_engine_slow.lib"

[[rebuilt]]
committed = "views/compact/fpr_engine_fast.lib"
built = "build/fpr_engine_compact/views/fpr_engine_fast.lib"

[[rebuilt]]
committed = "views/compact/spare_cells.txt"
built = "build/fpr_engine_compact/reports/spare_cells.txt"

[[rebuilt]]
committed = "views/compact/spare_clocks.txt"
built = "build/fpr_engine_compact/reports/spare_clocks.txt"

[[rebuilt]]
committed = "views/compact/scan_chains.txt"
built = "build/fpr_engine_compact_base/reports/scan_chains.txt"
