# Low-power stepping: a new base layer set with the stepping's pins, pin order and
# outline, so that it drops in where the stepping goes

[files]
synth = "$layout/lp/synth/icache.v"
def = "$layout/lp/spare/6_final.def"
gds = "$layout/lp/spare/6_final.gds"

# The core clock runs at 8.696 ns, and every port budget stays in ns as at 110 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "$layout/fix/6_final.def"
keep = ["pins", "pin_order", "outline"]

# 115 MHz at the first clock
[[goal]]
figure = "period_ns"
max = 8.696

# Workload power at least 15% below the stepping's 58.6751 mW at 115 MHz
[[goal]]
figure = "power_mw"
max = 49.87

# Power and IR drop from the workload run at the raised clock
[power]
workload = "test=workload,seed=1 +period_ns=$period"
