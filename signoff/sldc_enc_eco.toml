include = ["signoff/sldc_enc.limits.toml", "signoff/sldc_enc.common.toml"]
name = "sldc_enc_eco"
design = "design.json"

# The frozen design's final netlist is the reference, so equiv proves the ECO equal to it
[files]
synth = "build/flow/6_final.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# Corners of the updated kit: Liberty without the banned cells, and the extraction rules with
# Metal2 to Metal5 capacitance raised by 10%, both written by scripts/kit_update.py

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "build/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "build/kit_update/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "build/kit_update/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"
