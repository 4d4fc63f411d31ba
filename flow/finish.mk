# Layout stages of the icache block after placement: clock trees, routing, final
# database, hand-off views, GDS, the clock-raise ECO rounds and the layout checks.
# The Makefile includes this after flow/flow.mk, whose settings it extends.

PYTHON_EXE ?= python3
ROUTE_THREADS ?= 8

# Both corners: the cells' views of the platform set, the SRAMs' of the kit
FINISH_SETTINGS := \
	FAST_LIBS="$(LAYOUT_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)" \
	ROUTE_THREADS=$(ROUTE_THREADS)
FINISH_ENV := $(LAYOUT_ENV) $(FINISH_SETTINGS)

CHECK_TOOL := openroad -exit -no_splash -threads $(THREADS)
SDC_FILES := constraints/func.sdc constraints/common.sdc

.PHONY: cts route final gds check-layout eco

cts: $(BUILD)/3_cts.odb
route: $(BUILD)/5_fill.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final_layout.png
gds: $(BUILD)/6_final.gds

# Input digests, as for the stages before them. The DEF of the stage before stands for
# its database, whose bytes differ from run to run.
CTS_INPUTS := $(BUILD)/2_place.def flow/cts.tcl flow/wires.tcl $(WIRE_RULES_HOOK) $(SDC_FILES)
ROUTE_INPUTS := $(BUILD)/3_cts.def flow/route.tcl flow/routing_capacity.tcl flow/wires.tcl $(WIRE_RULES_HOOK) $(SDC_FILES)
FINAL_INPUTS := $(BUILD)/5_fill.def flow/finish.tcl
GDS_INPUTS := $(BUILD)/6_final.def flow/gds.py
FINAL_PICTURE_INPUTS := $(BUILD)/6_final.def flow/picture.tcl

$(BUILD)/3_cts.digest: $(CTS_INPUTS) FORCE
	$(call input_digest,$(CTS_INPUTS),$(FINISH_ENV))

$(BUILD)/5_fill.digest: $(ROUTE_INPUTS) FORCE
	$(call input_digest,$(ROUTE_INPUTS),$(FINISH_ENV))

$(BUILD)/6_final.digest: $(FINAL_INPUTS) FORCE
	$(call input_digest,$(FINAL_INPUTS),$(FINISH_ENV))

$(BUILD)/6_final_gds.digest: $(GDS_INPUTS) FORCE
	$(call input_digest,$(GDS_INPUTS),$(FINISH_ENV))

$(BUILD)/6_final_picture.digest: $(FINAL_PICTURE_INPUTS) FORCE
	$(call input_digest,$(FINAL_PICTURE_INPUTS),$(LAYOUT_ENV))

# One stage of the layout tool, with extra settings in $(3). A failed run leaves no
# database behind.
define finish_stage
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@echo "$(2): $(1), log in $(LAYOUT_LOGS)/$(2).log"
	@$(FINISH_ENV) $(3) $(PNR) -exit $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -30 $(LAYOUT_LOGS)/$(2).log; rm -f $@; exit 1; }
endef

# Clock trees
$(BUILD)/3_cts.odb: $(BUILD)/3_cts.digest
	rm -f $@ $(@:.odb=.def)
	$(call finish_stage,flow/cts.tcl,3_cts)
	@head -12 $(LAYOUT_REPORTS)/3_cts.rpt

# Global route, detailed route and fill. Global route stops on any overflow, so the
# detailed router only ever starts from a clean global route.
$(BUILD)/5_fill.odb: $(BUILD)/5_fill.digest
	rm -f $@ $(BUILD)/4_1_groute.odb $(BUILD)/4_route.odb
	$(call finish_stage,flow/route.tcl,4_route)
	@cat $(LAYOUT_REPORTS)/4_route.rpt
	@grep -E '^(clk period|worst slack)' $(LAYOUT_REPORTS)/5_fill_slack.rpt

$(BUILD)/3_cts.def: $(BUILD)/3_cts.odb ;
$(BUILD)/4_route.odb $(BUILD)/4_1_groute.odb $(BUILD)/5_fill.def: $(BUILD)/5_fill.odb ;

# Final database, netlist and parasitics
$(BUILD)/6_final.odb: $(BUILD)/6_final.digest
	rm -f $@
	$(call finish_stage,flow/finish.tcl,6_final)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

# Pictures of the routed block
$(BUILD)/6_final_layout.png: $(BUILD)/6_final_picture.digest
	@echo "pictures of $<"
	@$(LAYOUT_ENV) PICTURE_DEF=$(BUILD)/6_final.def PICTURE_STEM=$(BUILD)/6_final PICTURE_DEMAND=0 \
		$(PICTURE_TOOL) flow/picture.tcl > $(LAYOUT_LOGS)/6_final_picture.log 2>&1
	test -s $@

# GDS
$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.digest
	$(FINISH_ENV) $(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@

# Layout checks: clock arrivals on the extracted layout, and nothing above Metal5
check-layout: $(BUILD)/6_final.def $(BUILD)/6_final.gds
	$(FINISH_ENV) DEF=$(BUILD)/6_final.def $(CHECK_TOOL) scripts/check_clock_skew.tcl \
		> $(LAYOUT_REPORTS)/6_clock_skew.rpt 2>&1 || { tail -20 $(LAYOUT_REPORTS)/6_clock_skew.rpt; exit 1; }
	@grep -E '^(clk|pclk|FAIL|clock skew check)' $(LAYOUT_REPORTS)/6_clock_skew.rpt
	$(FINISH_ENV) $(PYTHON_EXE) scripts/check_topmetal2.py $(BUILD)/6_final.gds $(BUILD)/6_final.def

# Clock-raise ECO
# Rounds of sizing and buffering on the frozen routed database at 115 MHz, each from the
# last, until setup is met or ECO_ROUNDS have run. Each round's netlist is proved equal
# to the RTL before the next starts. ECO_SPEF_SLOW and ECO_SPEF_FAST may name sign-off's
# parasitics of the frozen database for the first round.
ECO_PERIOD ?= 8.696
ECO_ROUNDS ?= 3
ECO_SETUP_MARGIN ?= 0.05
ECO := $(BUILD)/eco
ECO_START := $(BUILD)/6_final.odb
ECO_FIRST_SPEF := $(if $(ECO_SPEF_SLOW),ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST))

eco: $(ECO)/6_final.gds $(ECO)/6_final.v $(ECO)/6_final.spef

# The digests stay outside the ECO folder, which every new set of rounds empties
ECO_INPUTS := $(BUILD)/6_final.def flow/eco.tcl flow/wires.tcl $(WIRE_RULES_HOOK) $(SDC_FILES)
ECO_SETTINGS := $(FINISH_ENV) ECO_PERIOD=$(ECO_PERIOD) ECO_ROUNDS=$(ECO_ROUNDS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(ECO_FIRST_SPEF)
ECO_FINAL_INPUTS := $(ECO)/5_fill.odb flow/finish.tcl
ECO_GDS_INPUTS := $(ECO)/6_final.def flow/gds.py

$(BUILD)/eco_rounds.digest: $(ECO_INPUTS) FORCE
	$(call input_digest,$(ECO_INPUTS),$(ECO_SETTINGS))

$(BUILD)/eco_final.digest: $(ECO_FINAL_INPUTS) FORCE
	$(call input_digest,$(ECO_FINAL_INPUTS),$(FINISH_ENV))

$(BUILD)/eco_gds.digest: $(ECO_GDS_INPUTS) FORCE
	$(call input_digest,$(ECO_GDS_INPUTS),$(FINISH_ENV))

$(ECO)/5_fill.odb: $(BUILD)/eco_rounds.digest
	rm -rf $(ECO) && mkdir -p $(ECO) $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@from=$(ECO_START); spef="$(ECO_FIRST_SPEF)"; \
	for number in $$(seq 1 $(ECO_ROUNDS)); do \
		round=eco$$number; \
		echo "$$round: flow/eco.tcl from $$from, log in $(LAYOUT_LOGS)/$$round.log"; \
		$(FINISH_ENV) env $$spef ECO_FROM=$$from ECO_ROUND=$$round ECO_PERIOD=$(ECO_PERIOD) \
			ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(PNR) -exit flow/eco.tcl \
			> $(LAYOUT_LOGS)/$$round.log 2>&1 || { tail -30 $(LAYOUT_LOGS)/$$round.log; exit 1; }; \
		cat $(ECO)/$$round.status; \
		$(MAKE) --no-print-directory equiv-eco ECO_DEF=$(ECO)/$$round.def \
			EQUIV_ECO=$(ECO)/equiv/$$round || exit 1; \
		from=$(ECO)/$$round.odb; spef=; \
		if awk '$$1 == "setup" && $$2 >= 0 { met = 1 } END { exit !met }' $(ECO)/$$round.status; then break; fi; \
	done; \
	awk '$$1 == "setup" && $$2 < 0 { print "setup still missed after '"$$round"'"; exit 1 }' $(ECO)/$$round.status && \
	cp $$from $@

# Final database, netlist, parasitics and GDS of the last round
$(ECO)/6_final.odb: $(BUILD)/eco_final.digest
	$(call finish_stage,flow/finish.tcl,eco_final,FINISH_FROM=$(ECO)/5_fill.odb FINAL=$(ECO)/6_final)

$(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef: $(ECO)/6_final.odb ;

$(ECO)/6_final.gds: $(BUILD)/eco_gds.digest
	$(FINISH_ENV) $(PYTHON_EXE) flow/gds.py $(ECO)/6_final.def $@

# Whole flow of a revision built from its own netlist: $(call layout_revision,FOLDER,NETLIST,
# MORE) gives FOLDER the stages of release 1.0, each on the databases in FOLDER, with the
# files MORE among the floorplan's inputs. The revision's settings (LAYOUT_ENV, FINISH_ENV,
# logs and reports) are target-specific variables of FOLDER.
define layout_revision
$(1)/1_floorplan.digest: $(2) $(3) $(filter-out $(LAYOUT_NETLIST),$(FLOORPLAN_INPUTS)) FORCE
	$$(call input_digest,$(2) $(3) $(filter-out $(LAYOUT_NETLIST),$(FLOORPLAN_INPUTS)))

$(1)/2_1_gpl.digest: $(patsubst $(BUILD)/%,$(1)/%,$(GLOBAL_PLACE_INPUTS)) FORCE
	$$(call input_digest,$(patsubst $(BUILD)/%,$(1)/%,$(GLOBAL_PLACE_INPUTS)))

$(1)/2_place.digest: $(patsubst $(BUILD)/%,$(1)/%,$(PLACE_INPUTS)) FORCE
	$$(call input_digest,$(patsubst $(BUILD)/%,$(1)/%,$(PLACE_INPUTS)))

$(1)/3_cts.digest: $(patsubst $(BUILD)/%,$(1)/%,$(CTS_INPUTS)) FORCE
	$$(call input_digest,$(patsubst $(BUILD)/%,$(1)/%,$(CTS_INPUTS)),$$(FINISH_ENV))

$(1)/5_fill.digest: $(patsubst $(BUILD)/%,$(1)/%,$(ROUTE_INPUTS)) FORCE
	$$(call input_digest,$(patsubst $(BUILD)/%,$(1)/%,$(ROUTE_INPUTS)),$$(FINISH_ENV))

$(1)/6_final.digest: $(patsubst $(BUILD)/%,$(1)/%,$(FINAL_INPUTS)) FORCE
	$$(call input_digest,$(patsubst $(BUILD)/%,$(1)/%,$(FINAL_INPUTS)),$$(FINISH_ENV))

$(1)/6_final_gds.digest: $(patsubst $(BUILD)/%,$(1)/%,$(GDS_INPUTS)) FORCE
	$$(call input_digest,$(patsubst $(BUILD)/%,$(1)/%,$(GDS_INPUTS)),$$(FINISH_ENV))

$(1)/1_floorplan.odb: $(1)/1_floorplan.digest
	$$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(1)/2_1_gpl.odb: $(1)/2_1_gpl.digest
	$$(call layout_stage,flow/global_place.tcl,2_1_gpl)

$(1)/2_place.odb: $(1)/2_place.digest
	$$(call layout_stage,flow/place.tcl,2_place)
	@cat $(1)/reports/2_place_utilization.rpt
	@head -2 $(1)/reports/2_place_slack_115.rpt
	@head -2 $(1)/reports/2_place_slack_115_global_route.rpt

$(1)/1_floorplan.def: $(1)/1_floorplan.odb ;
$(1)/2_1_gpl.def $(1)/scan_chains.txt: $(1)/2_1_gpl.odb ;
$(1)/2_place.def: $(1)/2_place.odb ;

$(1)/3_cts.odb: $(1)/3_cts.digest
	rm -f $$@ $$(@:.odb=.def)
	$$(call finish_stage,flow/cts.tcl,3_cts)
	@head -12 $(1)/reports/3_cts.rpt

$(1)/5_fill.odb: $(1)/5_fill.digest
	rm -f $$@ $(1)/4_1_groute.odb $(1)/4_route.odb
	$$(call finish_stage,flow/route.tcl,4_route)
	@cat $(1)/reports/4_route.rpt
	@grep -E '^(clk period|worst slack)' $(1)/reports/5_fill_slack.rpt

$(1)/6_final.odb: $(1)/6_final.digest
	rm -f $$@
	$$(call finish_stage,flow/finish.tcl,6_final)

$(1)/3_cts.def: $(1)/3_cts.odb ;
$(1)/4_route.odb $(1)/4_1_groute.odb $(1)/5_fill.def: $(1)/5_fill.odb ;
$(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef: $(1)/6_final.odb ;

$(1)/6_final.gds: $(1)/6_final_gds.digest
	$$(FINISH_ENV) $$(PYTHON_EXE) flow/gds.py $(1)/6_final.def $$@

$(1)/2_place_layout.png: $(1)/2_place.def flow/picture.tcl
	$$(LAYOUT_ENV) PICTURE_DEF=$$< PICTURE_STEM=$(1)/2_place PICTURE_DEMAND=1 \
		$$(PICTURE_TOOL) flow/picture.tcl > $(1)/logs/2_place_picture.log 2>&1
	test -s $$@ && test -s $(1)/2_place_rudy.png

$(1)/6_final_layout.png: $(1)/6_final.def flow/picture.tcl
	$$(LAYOUT_ENV) PICTURE_DEF=$$< PICTURE_STEM=$(1)/6_final PICTURE_DEMAND=0 \
		$$(PICTURE_TOOL) flow/picture.tcl > $(1)/logs/6_final_picture.log 2>&1
	test -s $$@
endef

# Spare stage of a routed revision: $(call spare_stage,FOLDER,SPARE,SPEF,PERIOD) adds the
# spare revision's clusters to FOLDER/6_final.odb into SPARE, from the cell slack at PERIOD
# on sign-off's parasitics SPEF, and writes the final database and GDS there. The revision's
# settings are target-specific variables of FOLDER, as for layout_revision.
define spare_stage
$(2)/slack.digest: $(1)/6_final.def $(3) flow/spare_slack.tcl $(SDC_FILES) FORCE
	$$(call input_digest,$(1)/6_final.def $(3) flow/spare_slack.tcl $(SDC_FILES),$$(FINISH_ENV) $(4))

$(2)/plan.digest: $(1)/6_final.def $(2)/slack.tsv flow/spare_plan.py FORCE
	$$(call input_digest,$(1)/6_final.def $(2)/slack.tsv flow/spare_plan.py,$$(FINISH_ENV))

$(2)/stage.digest: $(1)/6_final.def $(2)/plan.tcl flow/spare.tcl FORCE
	$$(call input_digest,$(1)/6_final.def $(2)/plan.tcl flow/spare.tcl,$$(FINISH_ENV))

$(2)/final.digest: $(2)/5_fill.def flow/finish.tcl FORCE
	$$(call input_digest,$(2)/5_fill.def flow/finish.tcl,$$(FINISH_ENV))

$(2)/gds.digest: $(2)/6_final.def flow/gds.py FORCE
	$$(call input_digest,$(2)/6_final.def flow/gds.py,$$(FINISH_ENV))

$(2)/slack.tsv: $(2)/slack.digest
	$$(call finish_stage,flow/spare_slack.tcl,spare_slack,SPARE_FROM=$(1)/6_final.odb \
		SPARE_SPEF=$(3) SPARE_PERIOD=$(4) SPARE_SLACK=$$@)

$(2)/plan.tcl: $(2)/plan.digest
	$$(FINISH_ENV) $$(PYTHON_EXE) flow/spare_plan.py $(1)/6_final.def $(2)/slack.tsv $$@ $(2)/plan.rpt \
		|| { rm -f $$@; exit 1; }

$(2)/plan.rpt: $(2)/plan.tcl ;

$(2)/5_fill.odb: $(2)/stage.digest
	rm -f $$@ $(2)/5_fill.def
	$$(call finish_stage,flow/spare.tcl,spare,SPARE_FROM=$(1)/6_final.odb SPARE_PLAN=$(2)/plan.tcl SPARE_DIR=$(2))
	@cat $(1)/reports/spare.rpt

$(2)/5_fill.def: $(2)/5_fill.odb ;

$(2)/6_final.odb: $(2)/final.digest
	rm -f $$@
	$$(call finish_stage,flow/finish.tcl,spare_final,FINISH_FROM=$(2)/5_fill.odb FINAL=$(2)/6_final)

$(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef: $(2)/6_final.odb ;

$(2)/6_final.gds: $(2)/gds.digest
	$$(FINISH_ENV) $$(PYTHON_EXE) flow/gds.py $(2)/6_final.def $$@
endef
