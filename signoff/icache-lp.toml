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

# Broken copies of the low-power RTL that the lockstep must stop. The patches apply to the
# patched copy, so the build makes the copy first and patches it in place.
[[fault]]
name = "memo_kept_line_unused"
build = "make lp-source && patch -p1 -s -d build/icache/lp/src < tests/cases/lockstep/memo_kept_line_unused.patch"
command = "make lockstep-short LOCKSTEP_SHORT_SEEDS=1"
says = "LOCKSTEP FAIL: memo efficiency"

[[fault]]
name = "byte7_parity_stuck"
build = "make lp-source && patch -p1 -s -d build/icache/lp/src < tests/cases/lockstep/byte7_parity_stuck.patch"
command = "make lockstep-short LOCKSTEP_SHORT_SEEDS=1 LOCKSTEP_FLAGS=+no_memo_check"
says = "LOCKSTEP FAIL: port mismatch"
