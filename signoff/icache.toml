include = ["signoff/icache.limits.toml", "signoff/icache-common.toml", "signoff/revision-$revision.toml"]
name = "icache-$revision"
design = "design.json"

# The layout folder can be pointed at a trial run with -D layout=FOLDER, and the
# clock-raise revision is judged with -D revision=eco
[vars]
layout = "build/icache"
revision = "base"
