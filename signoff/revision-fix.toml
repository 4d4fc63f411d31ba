# Fix revision, built by make fix from the 110 MHz routed database

[files]
synth = "$layout/fix/synth/icache.v"
def = "$layout/fix/6_final.def"
gds = "$layout/fix/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Only the patch's cells and the nets they touch may differ from the 110 MHz database
[frozen]
start = "$layout/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# 110 MHz at the first clock
[[goal]]
figure = "period_ns"
max = 9.09
