# Derivative with 64 BTIC entries at 115 MHz: the low-power stepping's RTL with the entry
# count at 64, through the whole flow on an outline of its own and then the spare stage
# (make b64). The design file names the patched copy of the RTL and testbench that make
# b64-source writes.
include = ["signoff/icache-b64.limits.toml", "signoff/icache-common.toml", "signoff/revision-b64.toml"]
name = "icache-b64"
design = "eco/design-b64.json"

[vars]
layout = "build/icache"
# clk period of the workload and the timing
period = "8.696"

# Broken copies of the derivative's RTL that its lockstep must stop, against the derivative's
# patches with the memo held off. The patches apply to the patched copy, so the build makes
# the copy first and patches it in place.
[[fault]]
name = "memo_kept_line_unused"
build = "make b64-source && patch -p1 -s -d build/icache/b64/src < tests/cases/lockstep/memo_kept_line_unused.patch"
command = "make lockstep-b64-short LOCKSTEP_SHORT_SEEDS=1"
says = "LOCKSTEP FAIL: memo efficiency"

[[fault]]
name = "byte7_parity_stuck"
build = "make b64-source && patch -p1 -s -d build/icache/b64/src < tests/cases/lockstep/byte7_parity_stuck.patch"
command = "make lockstep-b64-short LOCKSTEP_SHORT_SEEDS=1 LOCKSTEP_FLAGS=+no_memo_check"
says = "LOCKSTEP FAIL: port mismatch"
