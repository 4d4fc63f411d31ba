# Own checks outside sign-off: scan shift through the placed netlist, four-state reset
include tools/checks_sim.mk

CHECKS_DIR ?= $(BUILD)/checks
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach macro,$(SRAMS),$(SRAM_VIEWS)/verilog/$(macro).v) \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-sim four-state

# Scan shift
# SCAN_NETLIST may name a netlist of its own, which is then simulated as it is.
SCAN_DEF ?= $(BUILD)/2_place.def
SCAN_TABLE ?= $(BUILD)/scan_chains.txt
SCAN_NETLIST ?= $(CHECKS_DIR)/scan/placed.v
SCAN_SEED ?= 1

$(CHECKS_DIR)/scan/placed.v: $(SCAN_DEF) tools/def_netlist.tcl
	mkdir -p $(dir $@)
	DEF=$< NETLIST=$@ $(DEF_TO_NETLIST) > $(CHECKS_DIR)/scan/netlist.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan/netlist.log; rm -f $@; exit 1; }

scan-sim: $(SCAN_NETLIST) $(SCAN_TABLE) scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	SIMULATOR='$(SCAN_SIMULATOR)' python3 scripts/scan_shift.py --seed $(SCAN_SEED) $(SCAN_NETLIST) $(SCAN_TABLE) $(CHECKS_DIR)/scan $(CELL_MODELS)

# Four-state reset
FOUR_STATE_RTL ?= $(RTL_FILES)

four-state: $(FOUR_STATE_RTL) scripts/four_state.sh tests/four_state/four_state_tb.sv
	SIMULATOR='$(FOUR_STATE_SIMULATOR)' scripts/four_state.sh $(CHECKS_DIR)/four_state $(CELL_MODELS) $(FOUR_STATE_RTL)
