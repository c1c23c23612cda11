include = ["signoff/sldc_enc.limits.toml", "signoff/sldc_enc.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
