# 64-entry derivative: its own outline, with the low-power stepping's ports and pin order,
# so that the chip routes both with the same topology. The layout is the routed database
# with its spare cells (make b64).

[files]
synth = "$layout/b64/synth/icache.v"
def = "$layout/b64/spare/6_final.def"
gds = "$layout/b64/spare/6_final.gds"

# The core clock runs at 8.696 ns, and every port budget stays in ns as at 110 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "$layout/lp/spare/6_final.def"
keep = ["ports", "pin_order"]

# Power and IR drop from the workload run at the raised clock
[power]
workload = "test=workload,seed=1 +period_ns=$period"
