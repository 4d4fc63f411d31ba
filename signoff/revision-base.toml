# 110 MHz revision, built by make from the frozen RTL and scripts

[files]
synth = "$layout/synth/icache.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
