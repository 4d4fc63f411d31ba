# Spare revision: clusters of spare cells added to the routed 110 MHz database (make
# spare), with the function of release 1.0

[files]
synth = "$layout/synth/icache.v"
def = "$layout/spare/6_final.def"
gds = "$layout/spare/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Only the spares may differ from the 110 MHz database
[frozen]
start = "$layout/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_c*_sdfrbpq_1"]
reason = "the check counts every cell with a clock pin as a clock tree sink, and the spare flops have their clock tied low by a tie cell, outside every tree"

# 110 MHz at the first clock
[[goal]]
figure = "period_ns"
max = 9.09
