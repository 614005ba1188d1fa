include = ["signoff/fpr_engine.limits.toml", "signoff/fpr_engine.common.toml"]
design = "design.json"

[files]
synth = "build/fpr_engine/1_synth.v"
odb = "build/fpr_engine/6_final.odb"
gds = "build/fpr_engine/6_final.gds"

# the committed abstract and timing models are those of this layout
[[rebuilt]]
committed = "views/fpr_engine.lef"
built = "build/fpr_engine/views/fpr_engine.lef"

[[rebuilt]]
committed = "views/fpr_engine_slow.lib"
built = "build/fpr_engine/views/fpr_engine_slow.lib"

[[rebuilt]]
committed = "views/fpr_engine_fast.lib"
built = "build/fpr_engine/views/fpr_engine_fast.lib"
