# The kit's main and extra DRC rules on the final sbr layout (release 1.0), as one drc run of its own:
# signoff run signoff/sbr-extra-rules.toml --only drc --out build/signoff/sbr-extra-rules
include = "signoff/sbr.limits.toml"
name = "sbr-extra-rules"
design = "design.json"

[files]
synth = "build/sbr/synth/synth.v"
def = "build/sbr/layout/final.def"
gds = "build/sbr/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbr_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[decks]
extra_rules = true
