# Own checks outside sign-off: scan shift through the placed netlist, four-state reset
include tools/checks_sim.mk

CHECKS_DIR ?= $(BUILD)/checks
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach macro,$(SRAMS),$(SRAM_VIEWS)/verilog/$(macro).v) \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-sim four-state check-spare-layouts check-spare-bad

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

# Layouts with spare cells
# Both DEFs use the base chain table, because the spare cells and the fix leave the chains alone.
SPARE_DEF ?= $(BUILD)/spare/6_final.def
STEP_DEF ?= $(BUILD)/fix/6_final.def
SPARE_BAD := $(CHECKS_DIR)/spare_bad
SPARE_BAD_FLOP := spare_c001_sdfrbpq_1

define netlist_from_def
mkdir -p $(@D)
DEF=$< NETLIST=$@ $(DEF_TO_NETLIST) > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }
endef

scan_shift = SIMULATOR='$(SCAN_SIMULATOR)' python3 scripts/scan_shift.py --seed $(SCAN_SEED) $(1) $(SCAN_TABLE) $(2) $(CELL_MODELS)

$(CHECKS_DIR)/spare/final.v: $(SPARE_DEF) tools/def_netlist.tcl
	$(netlist_from_def)

$(CHECKS_DIR)/step/final.v: $(STEP_DEF) tools/def_netlist.tcl
	$(netlist_from_def)

check-spare-layouts: $(SPARE_DEF) $(STEP_DEF) $(CHECKS_DIR)/spare/final.v $(CHECKS_DIR)/step/final.v $(SCAN_TABLE) \
		scripts/check_floorplan.py scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	python3 scripts/check_floorplan.py $(SPARE_DEF)
	$(call scan_shift,$(CHECKS_DIR)/spare/final.v,$(CHECKS_DIR)/spare)
	python3 scripts/check_floorplan.py $(STEP_DEF)
	$(call scan_shift,$(CHECKS_DIR)/step/final.v,$(CHECKS_DIR)/step)

# Spare flop clocked by a leaf of the clock tree
# The first net in the DEF that reaches the CLK pin of a chain flop takes the spare flop's CLK.
$(SPARE_BAD)/6_final.def: $(SPARE_DEF)
	mkdir -p $(@D)
	awk -v flop=$(SPARE_BAD_FLOP) -v clock_file=$(@D)/clock_net ' \
		FNR == 1 { pass++ } \
		/^COMPONENTS / { section = "components" } /^NETS / { section = "nets" } /^END / { section = "" } \
		pass == 1 && section == "components" && $$1 == "-" && $$3 ~ /^sg13g2_sdf/ && $$2 !~ /^spare_/ { chained[$$2] = 1 } \
		pass == 1 && section == "nets" && $$1 == "-" { net = $$2 } \
		pass == 1 && section == "nets" && clock == "" { \
			for (i = 1; i + 2 <= NF; i++) if ($$i == "(" && ($$(i + 1) in chained) && $$(i + 2) == "CLK") clock = net } \
		pass == 2 && section == "nets" { \
			moved += gsub("[(] " flop " CLK [)]", ""); \
			if ($$1 == "-" && $$2 == clock) sub(/- [^ ]+/, "& ( " flop " CLK )") } \
		pass == 2 { print } \
		END { name = clock; gsub(/\\/, "", name); print name > clock_file; exit (clock == "" || moved != 1) }' \
		$< $< > $@ || { rm -f $@; echo "$@: cannot move the CLK of $(SPARE_BAD_FLOP) onto a clock net"; exit 1; }

$(SPARE_BAD)/final.v: $(SPARE_BAD)/6_final.def tools/def_netlist.tcl
	$(netlist_from_def)

check-spare-bad: $(SPARE_BAD)/6_final.def $(SPARE_BAD)/final.v $(SCAN_TABLE) scripts/check_floorplan.py scripts/scan_shift.py
	@if python3 scripts/check_floorplan.py $(SPARE_BAD)/6_final.def > $(SPARE_BAD)/floorplan.log 2>&1; then \
		echo "check-spare-bad: the floorplan check passed a spare flop on a clock net"; exit 1; fi
	@grep -xF "check_floorplan: scan: spare flop $(SPARE_BAD_FLOP) has CLK on $$(cat $(SPARE_BAD)/clock_net), which is not driven by a tie-low cell" \
		$(SPARE_BAD)/floorplan.log
	@if $(call scan_shift,$(SPARE_BAD)/final.v,$(SPARE_BAD)) > $(SPARE_BAD)/scan.log 2>&1; then \
		echo "check-spare-bad: the scan shift passed a spare flop on a clock net"; exit 1; fi
	@grep -xF "scan shift: FAIL: spare flop $(SPARE_BAD_FLOP) has CLK on $$(cat $(SPARE_BAD)/clock_net), which is not driven by a tie-low cell" \
		$(SPARE_BAD)/scan.log

# Four-state reset
FOUR_STATE_RTL ?= $(RTL_FILES)

four-state: $(FOUR_STATE_RTL) scripts/four_state.sh tests/four_state/four_state_tb.sv
	SIMULATOR='$(FOUR_STATE_SIMULATOR)' scripts/four_state.sh $(CHECKS_DIR)/four_state $(CELL_MODELS) $(FOUR_STATE_RTL)
