# 115 MHz clock-raise revision, built by make eco from the 110 MHz routed database

[files]
synth = "$layout/synth/icache.v"
def = "$layout/eco/6_final.def"
gds = "$layout/eco/6_final.gds"

# The core clock runs at 8.696 ns, and every port budget stays in ns as at 110 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "8.696" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Only sizes, buffers and cell moves may differ from the 110 MHz database
[frozen]
start = "$layout/6_final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]

# 115 MHz at the first clock
[[goal]]
figure = "period_ns"
max = 8.696

# Power and IR drop from the workload run at the raised clock
[power]
workload = "test=workload,seed=1 +period_ns=8.696"
