# Fix revision, the 115 MHz stepping: the parity refetch fix, wired from spare cells in
# metal only on the spare revision's database. The design file names the patched copy of
# the RTL and the testbench that
# make fix-source writes, so that the testbench, coverage, mutants and the RTL check judge
# the changed RTL.
include = ["signoff/icache.limits.toml", "signoff/icache-common.toml", "signoff/revision-fix.toml"]
name = "icache-fix"
design = "eco/design-fix.json"

[vars]
layout = "build/icache"
# clk period of the workload and the timing (-D period=9.09 for the power at 110 MHz)
period = "8.696"
