# The kit's extra DRC rule sets on the 110 MHz layout, in a drc-only run of their own:
#   signoff run signoff/icache-drc-extra.toml --only drc -D layout=FOLDER --out build/signoff/drc-extra -j 4
# The sign-off configuration (signoff/icache.toml) leaves these sets out, since with them a
# sign-off of both revisions would not end within five hours (run record 006). The
# patience of 1.7 gives the deck about five hours.
include = ["signoff/icache.limits.toml", "signoff/revision-base.toml"]
name = "icache-drc-extra"
design = "design.json"
patience = 1.7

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
