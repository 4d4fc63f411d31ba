# Fix revision: the parity refetch fix, made as a functional ECO on the routed 110 MHz
# database. The design file names the patched copy of the RTL and the testbench that
# make fix-source writes, so that the testbench, coverage, mutants and the RTL check judge
# the changed RTL.
include = ["signoff/icache.limits.toml", "signoff/icache-common.toml", "signoff/revision-fix.toml"]
name = "icache-fix"
design = "eco/design-fix.json"

[vars]
layout = "build/icache"
