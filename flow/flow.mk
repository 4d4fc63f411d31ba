# Layout stages of the icache block: floorplan and placement
# The Makefile includes this after tools/tools.mk, which names the layout tool (PNR).

LAYOUT_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYOUT_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC := constraints/func.sdc
LAYOUT_REPORTS := $(BUILD)/reports
LAYOUT_LOGS := $(BUILD)/logs

# Setup repair margins of placement, the clock tree stage and the global route stage, in
# ns at 110 MHz. Their derivation is in the specification's timing budget.
SETUP_MARGIN_PLACE ?= 0.05
SETUP_MARGIN_CTS ?= 0.05
SETUP_MARGIN_ROUTE ?= 0.05

# Views at the slow corner. The cells' views are the kit's platform set, which sign-off
# reads too, and the SRAMs' come from the kit's SRAM library.
LAYOUT_ENV := \
	TECH_LEF=$(LAYOUT_KIT)/lef/sg13g2_tech.lef \
	CELL_LEF=$(LAYOUT_KIT)/lef/sg13g2_stdcell.lef \
	SRAM_LEFS="$(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_VIEWS)/lef/$(sram).lef)" \
	SLOW_LIBS="$(LAYOUT_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)" \
	RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	WIRE_RULES_HOOK=$(WIRE_RULES_HOOK) \
	NETLIST=$(LAYOUT_NETLIST) \
	SDC_FUNC=$(LAYOUT_SDC) \
	RESULTS=$(BUILD) \
	REPORTS=$(LAYOUT_REPORTS) \
	THREADS=$(THREADS) \
	SETUP_MARGIN_PLACE=$(SETUP_MARGIN_PLACE) \
	SETUP_MARGIN_CTS=$(SETUP_MARGIN_CTS) \
	SETUP_MARGIN_ROUTE=$(SETUP_MARGIN_ROUTE)

PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) constraints/func.sdc constraints/common.sdc \
	flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/wires.tcl $(WIRE_RULES_HOOK)
GLOBAL_PLACE_INPUTS := $(BUILD)/1_floorplan.def constraints/func.sdc constraints/common.sdc \
	flow/global_place.tcl flow/scan.tcl flow/routing_capacity.tcl flow/wires.tcl $(WIRE_RULES_HOOK)
PLACE_INPUTS := $(BUILD)/2_1_gpl.def constraints/func.sdc constraints/common.sdc flow/place.tcl \
	flow/routing_capacity.tcl flow/wires.tcl $(WIRE_RULES_HOOK)

.PHONY: floorplan place pictures ci-flow FORCE

floorplan: $(BUILD)/1_floorplan.odb $(BUILD)/1_floorplan_layout.png
place: $(BUILD)/2_place.odb $(BUILD)/2_place_layout.png
pictures: $(BUILD)/1_floorplan_layout.png $(BUILD)/2_place_layout.png

# CI: synthesis through global placement. The floorplan stage stops on an illegal
# SRAM or an unconnected supply pin, global placement on an unconstrained endpoint,
# and both on a constraint that matches nothing.
ci-flow: $(BUILD)/2_1_gpl.odb

# Input digests
# A stage depends on a digest of its inputs and settings, which is rewritten only when
# their content changes, so a file that is touched but unchanged redoes nothing.
define input_digest
	@mkdir -p $(dir $@)
	@{ md5sum $(1) && echo '$(or $(2),$(LAYOUT_ENV))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/1_floorplan.digest: $(FLOORPLAN_INPUTS) FORCE
	$(call input_digest,$(FLOORPLAN_INPUTS))

$(BUILD)/2_1_gpl.digest: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call input_digest,$(GLOBAL_PLACE_INPUTS))

$(BUILD)/2_place.digest: $(PLACE_INPUTS) FORCE
	$(call input_digest,$(PLACE_INPUTS))

# One stage: its database goes first, so that a failed run leaves none behind. A
# constraint that matches nothing is only a warning in timing, so its log is searched.
define layout_stage
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	rm -f $@ $(@:.odb=.def)
	@echo "$(2): $(1), log in $(LAYOUT_LOGS)/$(2).log"
	@$(LAYOUT_ENV) $(PNR) -exit $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -30 $(LAYOUT_LOGS)/$(2).log; rm -f $@; exit 1; }
	@if grep -E 'STA-[0-9]+\].* not found' $(LAYOUT_LOGS)/$(2).log; then \
		echo "$(2): a constraint matches nothing"; rm -f $@; exit 1; fi
endef

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.digest
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(BUILD)/2_1_gpl.odb: $(BUILD)/2_1_gpl.digest
	$(call layout_stage,flow/global_place.tcl,2_1_gpl)

$(BUILD)/2_place.odb: $(BUILD)/2_place.digest
	$(call layout_stage,flow/place.tcl,2_place)
	@cat $(LAYOUT_REPORTS)/2_place_utilization.rpt
	@head -2 $(LAYOUT_REPORTS)/2_place_slack_110.rpt
	@head -2 $(LAYOUT_REPORTS)/2_place_slack_115.rpt

$(BUILD)/1_floorplan.def: $(BUILD)/1_floorplan.odb ;
$(BUILD)/2_1_gpl.def $(BUILD)/scan_chains.txt: $(BUILD)/2_1_gpl.odb ;
$(BUILD)/2_place.def: $(BUILD)/2_place.odb ;

# Pictures
$(BUILD)/1_floorplan_layout.png: $(BUILD)/1_floorplan.def flow/picture.tcl
	@echo "pictures of $<"
	@$(LAYOUT_ENV) PICTURE_DEF=$< PICTURE_STEM=$(BUILD)/1_floorplan PICTURE_DEMAND=0 \
		$(PICTURE_TOOL) flow/picture.tcl > $(LAYOUT_LOGS)/1_floorplan_picture.log 2>&1
	test -s $@

$(BUILD)/2_place_layout.png: $(BUILD)/2_place.def flow/picture.tcl
	@echo "pictures of $<"
	@$(LAYOUT_ENV) PICTURE_DEF=$< PICTURE_STEM=$(BUILD)/2_place PICTURE_DEMAND=1 \
		$(PICTURE_TOOL) flow/picture.tcl > $(LAYOUT_LOGS)/2_place_picture.log 2>&1
	test -s $@ && test -s $(BUILD)/2_place_rudy.png

# Margin study: each stage's endpoint setup slack against the sign-off run's, at 110 MHz
# on the slow corner, for the derivation in the specification's timing budget. It reads
# the sign-off run of the base revision (make signoff) and the layout beside it.
MARGIN_STUDY := build/margin-study
MARGIN_THREADS := 2
SIGNOFF_SLACK := build/signoff/$(DESIGN)-base/timing/func/slow_1p08V_125C/sta.tsv
MARGIN_STAGES := 2_place:0:placement 3_cts:1:placement 4_1_groute:1:global_route 6_final:1:$(BUILD)/6_final.spef

# The sessions of one study run side by side: $(1) the results folder, $(2) the layout
# folder, $(3) the stages as database:tree:parasitics and $(4) sign-off's table
define margin_study
	@mkdir -p $(1)
	@for stage in $(3); do \
		name=$${stage%%:*}; rest=$${stage#*:}; tree=$${rest%%:*}; parasitics=$${rest#*:}; \
		out=$(1)/$$(echo $$name | tr / _); \
		echo "margin study: $$name"; \
		$(LAYOUT_ENV) THREADS=$(MARGIN_THREADS) PAIRS_ODB=$(2)/$$name.odb PAIRS_TREE=$$tree \
			PAIRS_PARASITICS=$$parasitics PAIRS_OUT=$$out.tsv \
			$(PNR) -exit flow/slack_pairs.tcl > $$out.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { echo "margin study: a stage failed, see $(1)"; exit 1; }
	@python3 scripts/margin_study.py --near 20 $(4) $(1)/*.tsv > $(1)/margins.txt; \
		status=$$?; cat $(1)/margins.txt; exit $$status
endef

.PHONY: margin-study
margin-study:
	$(call margin_study,$(MARGIN_STUDY),$(BUILD),$(MARGIN_STAGES),$(SIGNOFF_SLACK))
