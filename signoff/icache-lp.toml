# Low-power stepping at 115 MHz: the stepping's RTL with the way memo, through the whole
# flow on the release 1.0 floorplan and then the spare stage (make lp). The design file
# names the patched copy of the RTL and testbench that make lp-source writes.
include = ["signoff/icache.limits.toml", "signoff/icache-common.toml", "signoff/revision-lp.toml"]
name = "icache-lp"
design = "eco/design-lp.json"

[vars]
layout = "build/icache"
# clk period of the workload and the timing (-D period=9.09 for the power at 110 MHz)
period = "8.696"
