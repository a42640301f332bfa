# The kit's main and extra DRC rules on the final sbr3 layout, as one drc run of its own:
# signoff run signoff/sbr3-extra-rules.toml --only drc --out build/signoff/sbr3-extra-rules
include = "signoff/sbr3.limits.toml"
name = "sbr3-extra-rules"
design = "designs/sbr3.json"

[files]
synth = "build/sbr3/synth/synth.v"
def = "build/sbr3/layout/final.def"
gds = "build/sbr3/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbr_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[decks]
extra_rules = true
