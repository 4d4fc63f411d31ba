# Simulator and netlist commands of the block's own checks, included by scripts/checks.mk

# The kit's cell models run without their specify blocks, which carry only zero delays
# and timing checks, and the SRAM models in their functional form. Each command reads
# its sources and plusargs from the argument file named last.
SCAN_SIMULATOR = $(SIM) -nospecify +define+FUNCTIONAL --threads $(THREADS) --top scan_shift_tb -f
FOUR_STATE_SIMULATOR = $(SIM) -nospecify +define+FUNCTIONAL --threads $(THREADS) --top four_state_tb -f

# Verilog of a placed DEF with every port kept, the scan outputs too
DEF_TO_NETLIST = DROP_PORTS= $(PNR) -no_init -exit tools/def_netlist.tcl

# Lockstep of the stepping and the low-power stepping, and the bench's workload with the
# SRAM monitor bound in (scripts/lockstep.mk): $(call LOCKSTEP_SIMULATOR,TOP), argument file
# last. One simulation thread and one build thread a run, so that seeds can run side by side.
LOCKSTEP_SIMULATOR = $(SIM) -nospecify +define+FUNCTIONAL --threads 1 --build-threads 1 --seed 1 --top $(1) -f

# Directed BTIC loop of the testbench on the patched copies (scripts/btic_loop.mk), argument
# file last. One simulation thread and one build thread a run, so that the runs go side by side.
BTIC_LOOP_SIMULATOR = $(SIM) -nospecify +define+FUNCTIONAL --threads 1 --build-threads 1 --seed 1 --top icache_tb -f

# BTIC bubble check (scripts/btic_bubble.mk): the testbench with the port monitor of
# tests/bubble/ bound in, argument file last. One simulation thread and one build thread a
# run, so that the runs go side by side.
BTIC_BUBBLE_SIMULATOR = $(SIM) -nospecify +define+FUNCTIONAL --threads 1 --build-threads 1 --seed 1 --top icache_tb -f
