# Fix revision, the 115 MHz stepping: the parity fix wired from spare cells in metal
# only, on the spare revision's database (make fix)

[files]
synth = "$layout/fix/synth/icache.v"
def = "$layout/fix/6_final.def"
gds = "$layout/fix/6_final.gds"

# The core clock runs at 8.696 ns, and every port budget stays in ns as at 110 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Metal only: the cells, fill, pins, outline and clock tree of the spare database stay,
# and the fix's wiring keeps to Metal1 to Metal3, so the masks from Via3 up are unchanged
[frozen]
start = "$layout/spare/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# 115 MHz at the first clock
[[goal]]
figure = "period_ns"
max = 8.696

# Power and IR drop from the workload run at the raised clock
[power]
workload = "test=workload,seed=1 +period_ns=$period"
