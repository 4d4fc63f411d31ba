# Spare revision: clusters of spare cells added to the routed 110 MHz database, with
# every cell of that database locked (flow/spare_plan.py, flow/spare.tcl)
# The Makefile includes this after flow/eco_timing.mk, which names the folder and sign-off's
# parasitics.

SPARE_PERIOD := $(ECO_PERIOD)
SPARE_SLACK_SPEF := $(SIGNOFF_SPEF)/base/slow_1p08V_125C.spef

.PHONY: spare

spare: $(SPARE)/6_final.gds $(SPARE)/6_final.v $(SPARE)/6_final.spef

SPARE_SLACK_INPUTS := $(BUILD)/6_final.def $(SPARE_SLACK_SPEF) flow/spare_slack.tcl $(SDC_FILES)
SPARE_PLAN_INPUTS := $(BUILD)/6_final.def $(SPARE)/slack.tsv flow/spare_plan.py
SPARE_STAGE_INPUTS := $(BUILD)/6_final.def $(SPARE)/plan.tcl flow/spare.tcl
SPARE_FINAL_INPUTS := $(SPARE)/5_fill.def flow/finish.tcl
SPARE_GDS_INPUTS := $(SPARE)/6_final.def flow/gds.py

$(SPARE)/slack.digest: $(SPARE_SLACK_INPUTS) FORCE
	$(call input_digest,$(SPARE_SLACK_INPUTS),$(FINISH_ENV) $(SPARE_PERIOD))

$(SPARE)/plan.digest: $(SPARE_PLAN_INPUTS) FORCE
	$(call input_digest,$(SPARE_PLAN_INPUTS),$(FINISH_ENV))

$(SPARE)/stage.digest: $(SPARE_STAGE_INPUTS) FORCE
	$(call input_digest,$(SPARE_STAGE_INPUTS),$(FINISH_ENV))

$(SPARE)/final.digest: $(SPARE_FINAL_INPUTS) FORCE
	$(call input_digest,$(SPARE_FINAL_INPUTS),$(FINISH_ENV))

$(SPARE)/gds.digest: $(SPARE_GDS_INPUTS) FORCE
	$(call input_digest,$(SPARE_GDS_INPUTS),$(FINISH_ENV))

# Cell slack at the raised clock on sign-off's parasitics, and the plan
$(SPARE)/slack.tsv: $(SPARE)/slack.digest
	$(call finish_stage,flow/spare_slack.tcl,spare_slack,SPARE_FROM=$(BUILD)/6_final.odb \
		SPARE_SPEF=$(SPARE_SLACK_SPEF) SPARE_PERIOD=$(SPARE_PERIOD) SPARE_SLACK=$@)

$(SPARE)/plan.tcl: $(SPARE)/plan.digest
	$(FINISH_ENV) $(PYTHON_EXE) flow/spare_plan.py $(BUILD)/6_final.def $(SPARE)/slack.tsv $@ $(SPARE)/plan.rpt \
		|| { rm -f $@; exit 1; }

# The spare stage, final database and GDS
$(SPARE)/5_fill.odb: $(SPARE)/stage.digest
	rm -f $@ $(SPARE)/5_fill.def
	$(call finish_stage,flow/spare.tcl,spare,SPARE_FROM=$(BUILD)/6_final.odb SPARE_PLAN=$(SPARE)/plan.tcl SPARE_DIR=$(SPARE))
	@cat $(LAYOUT_REPORTS)/spare.rpt

$(SPARE)/5_fill.def: $(SPARE)/5_fill.odb ;

$(SPARE)/6_final.odb: $(SPARE)/final.digest
	rm -f $@
	$(call finish_stage,flow/finish.tcl,spare_final,FINISH_FROM=$(SPARE)/5_fill.odb FINAL=$(SPARE)/6_final)

$(SPARE)/6_final.def $(SPARE)/6_final.v $(SPARE)/6_final.spef: $(SPARE)/6_final.odb ;

$(SPARE)/6_final.gds: $(SPARE)/gds.digest
	$(FINISH_ENV) $(PYTHON_EXE) flow/gds.py $(SPARE)/6_final.def $@

# The hand-off table of the spare flops, committed: make doc/spare_flops.rst after make spare
.PHONY: spare-handoff
spare-handoff: doc/spare_flops.rst

doc/spare_flops.rst: $(SPARE)/6_final.def flow/spare_handoff.py
	$(FINISH_ENV) $(PYTHON_EXE) flow/spare_handoff.py $< $@

# Picture of the spares and the one the fix uses, committed: make runs/icache_spares.png
runs/icache_spares.png: $(FIX)/6_final.def flow/spare_picture.py
	$(FINISH_ENV) $(PYTHON_EXE) flow/spare_picture.py $< $@ $$(sed -n 's/^cells used: [0-9]* *//p' $(LAYOUT_REPORTS)/fix_eco.rpt)
