# Spare revision: clusters of spare cells added to the routed 110 MHz database, with
# every cell of that database locked (flow/spare_plan.py, flow/spare.tcl)
# The Makefile includes this after flow/eco_timing.mk, which names the folder and sign-off's
# parasitics.

SPARE_PERIOD := $(ECO_PERIOD)
SPARE_SLACK_SPEF := $(SIGNOFF_SPEF)/base/slow_1p08V_125C.spef

.PHONY: spare

spare: $(SPARE)/6_final.gds $(SPARE)/6_final.v $(SPARE)/6_final.spef

$(eval $(call spare_stage,$(BUILD),$(SPARE),$(SPARE_SLACK_SPEF),$(SPARE_PERIOD)))

# The hand-off table of the spare flops, committed: make doc/spare_flops.rst after make spare
.PHONY: spare-handoff
spare-handoff: doc/spare_flops.rst

doc/spare_flops.rst: $(SPARE)/6_final.def flow/spare_handoff.py
	$(FINISH_ENV) $(PYTHON_EXE) flow/spare_handoff.py $< $@

# Picture of the spares and the one the fix uses, committed: make runs/icache_spares.png
runs/icache_spares.png: $(FIX)/6_final.def flow/spare_picture.py
	$(FINISH_ENV) $(PYTHON_EXE) flow/spare_picture.py $< $@ $$(sed -n 's/^cells used: [0-9]* *//p' $(LAYOUT_REPORTS)/fix_eco.rpt)
