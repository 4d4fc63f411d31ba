# The kit's extra DRC rule sets on the derivative's layout with spares, in a drc-only run of
# its own:
#   signoff run signoff/icache-b64-drc-extra.toml --only drc -D layout=FOLDER --out build/signoff/b64-drc-extra -j 4
# FOLDER holds b64/spare/6_final.gds and .def as the build does. make signoff leaves these
# sets out, since the front-end set alone took more than three hours on the 110 MHz layout
# (run record 009). The patience of 1.3 gives each set about four hours.
include = ["signoff/icache-b64.limits.toml", "signoff/revision-b64.toml"]
name = "icache-b64-drc-extra"
design = "eco/design-b64.json"
patience = 1.3

[vars]
layout = "build/icache"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
