# Layout stages of the icache block: floorplan and placement
# The Makefile includes this after tools/tools.mk, which names the layout tool (PNR).

LAYOUT_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYOUT_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC := constraints/func.sdc
LAYOUT_REPORTS := $(BUILD)/reports
LAYOUT_LOGS := $(BUILD)/logs

# Views at the slow corner. The cells' views are the kit's platform set, which sign-off
# reads too, and the SRAMs' come from the kit's SRAM library.
LAYOUT_ENV := \
	TECH_LEF=$(LAYOUT_KIT)/lef/sg13g2_tech.lef \
	CELL_LEF=$(LAYOUT_KIT)/lef/sg13g2_stdcell.lef \
	SRAM_LEFS="$(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_VIEWS)/lef/$(sram).lef)" \
	SLOW_LIBS="$(LAYOUT_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)" \
	RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	NETLIST=$(LAYOUT_NETLIST) \
	SDC_FUNC=$(LAYOUT_SDC) \
	RESULTS=$(BUILD) \
	REPORTS=$(LAYOUT_REPORTS) \
	THREADS=$(THREADS)

PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) constraints/func.sdc constraints/common.sdc \
	flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS := $(BUILD)/1_floorplan.def constraints/func.sdc constraints/common.sdc \
	flow/global_place.tcl flow/scan.tcl
PLACE_INPUTS := $(BUILD)/2_1_gpl.def constraints/func.sdc constraints/common.sdc flow/place.tcl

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
