# Derivative with 64 BTIC entries at 115 MHz: the low-power stepping's RTL with the entry
# count at 64, through the whole flow on an outline of its own (make b64-layout). The design
# file names the patched copy of the RTL and testbench that make b64-source writes.
include = ["signoff/icache-b64.limits.toml", "signoff/icache-common.toml", "signoff/revision-b64.toml"]
name = "icache-b64"
design = "eco/design-b64.json"

[vars]
layout = "build/icache"
# clk period of the workload and the timing
period = "8.696"
