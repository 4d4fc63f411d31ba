# Synthesis, layout, simulation and equivalence tools; the Makefile includes this file

SYNTH := gatesyn
PNR := laypnr
SIM := poppy sim
EQUIV := eqcheck

# The layout tool's own commands of the metal-only ECO, sourced by flow/eco_metal.tcl, and
# its command that loads extraction rules for the wire estimates, sourced by flow/wires.tcl
ECO_ROUTE_HOOK := tools/eco_route.tcl
WIRE_RULES_HOOK := tools/wire_rules.tcl

# Gate-level run of the testbench for the power reports of flow/reports.mk:
# $(call WORKLOAD_SIMULATOR,DUMP,ARGUMENTS) runs the sources and plusargs of the argument
# file and dumps every net and cell pin of the design to the VCD file DUMP. The cell
# models run without their specify blocks, so the run has zero delays and no glitches.
WORKLOAD_SIMULATOR = $(SIM) -nospecify +define+FUNCTIONAL --threads $(REPORT_THREADS) --seed 1 \
	--top icache_tb -vcd $(1) -f $(2)

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAMS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: synth equiv equiv-placed

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

SYNTH_INPUTS := tools/synth.tcl design.json $(RTL_FILES) constraints/func.sdc constraints/common.sdc

synth: $(SYNTH_NETLIST)

# Redone when the content of an input changes, through the digest rule of flow/flow.mk
$(SYNTH_DIR)/inputs.digest: $(SYNTH_INPUTS) FORCE
	$(call input_digest,$(SYNTH_INPUTS),$(SYNTH) $(PLATFORM) $(SRAM_VIEWS) $(THREADS))

# $(call synthesize,DESIGN_FILE,FOLDER) runs the script on the design file's RTL into FOLDER
define synthesize
	mkdir -p $(2)
	rm -rf $(2)/stages
	$(SYNTH) tools/synth.tcl $(1) $(2) $(THREADS) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)|FLOW-040' $(2)/synth.log
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.digest
	$(call synthesize,design.json,$(SYNTH_DIR))

# Equivalence with the RTL. The checker refuses paths through the build link and inputs
# in its own folder, so each job runs in the real folder with its inputs in in/.
EQUIV_SYNTH := $(BUILD)/eqcheck/synth
REFERENCE = $(SYNTH) ref --top $(DESIGN) $(foreach lib,$(LIBERTY),--lib $(lib))
EQUIV_JOB = sed -e 's|@PLATFORM@|$(PLATFORM)|' -e 's|@SRAM_VIEWS@|$(SRAM_VIEWS)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml

# $(call equiv_synthesis,FOLDER,SYNTH_FOLDER,RTL_FILES) proves the netlist in SYNTH_FOLDER
# equal to the RTL, in FOLDER
define equiv_synthesis
	rm -rf $(1) && mkdir -p $(1)/in
	$(REFERENCE) -o $(1)/in/ref.v --findings $(1)/ref.findings $(3)
	cp $(2)/$(DESIGN).v $(1)/in/net.v
	cp -r $(2)/stages $(1)/in/stages
	$(EQUIV_JOB) > $(1)/job.yaml
	cd $$(readlink -f $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; exit $$status
endef

equiv: $(SYNTH_NETLIST)
	$(call equiv_synthesis,$(EQUIV_SYNTH),$(SYNTH_DIR),$(RTL_FILES))

# The placed netlist carries the stitched scan chains, whose outputs the RTL ties to 0.
# They are taken off both sides, and the job holds scan_en at 0.
PLACED_DEF ?= $(BUILD)/2_1_gpl.def
EQUIV_PLACED := $(BUILD)/eqcheck/placed

# $(call equiv_layout,FOLDER,DEF,SYNTH_FOLDER,RTL_FILES) proves the netlist of a placed or
# routed DEF equal to the RTL, in FOLDER, with the hints of the synthesis in SYNTH_FOLDER
define equiv_layout
	rm -rf $(1) && mkdir -p $(1)/in
	$(REFERENCE) --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/ref.findings $(4)
	DEF=$(2) NETLIST=$(1)/in/net.v DROP_PORTS=scan_out \
		$(PNR) -no_init -exit tools/def_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
	cp -r $(3)/stages $(1)/in/stages
	$(EQUIV_JOB) > $(1)/job.yaml
	cd $$(readlink -f $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; exit $$status
endef

equiv-placed: $(SYNTH_NETLIST) $(PLACED_DEF)
	$(call equiv_layout,$(EQUIV_PLACED),$(PLACED_DEF),$(SYNTH_DIR),$(RTL_FILES))
