# Hand-off views of every revision and their own check
# The Makefile includes this after flow/finish.mk, whose final stages and ECO it reads.

VIEWS := $(BUILD)/6_final_views
ECO_VIEWS := $(ECO)/6_final_views
VIEW_SDC := func.sdc common.sdc shift.sdc
HANDOFF := $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef \
	$(VIEWS)/icache.lef $(VIEWS)/icache_slow.lib $(VIEWS)/icache_fast.lib \
	$(VIEWS)/icache_func.sdc $(VIEWS)/icache_shift.sdc $(addprefix $(VIEWS)/constraints/,$(VIEW_SDC))
ECO_HANDOFF := $(ECO)/6_final.gds $(ECO)/6_final.v $(ECO)/6_final.spef \
	$(ECO_VIEWS)/icache.lef $(ECO_VIEWS)/icache_slow.lib $(ECO_VIEWS)/icache_fast.lib \
	$(ECO_VIEWS)/icache_func.sdc $(ECO_VIEWS)/icache_shift.sdc $(addprefix $(ECO_VIEWS)/constraints/,$(VIEW_SDC))
FIX_VIEWS := $(FIX)/6_final_views
FIX_HANDOFF := $(FIX)/6_final.gds $(FIX)/6_final.v $(FIX)/6_final.spef \
	$(FIX_VIEWS)/icache.lef $(FIX_VIEWS)/icache_slow.lib $(FIX_VIEWS)/icache_fast.lib \
	$(FIX_VIEWS)/icache_func.sdc $(FIX_VIEWS)/icache_shift.sdc $(addprefix $(FIX_VIEWS)/constraints/,$(VIEW_SDC))
LP_VIEWS := $(LP_SPARE)/6_final_views
LP_HANDOFF := $(LP_SPARE)/6_final.gds $(LP_SPARE)/6_final.v $(LP_SPARE)/6_final.spef \
	$(LP_VIEWS)/icache.lef $(LP_VIEWS)/icache_slow.lib $(LP_VIEWS)/icache_fast.lib \
	$(LP_VIEWS)/icache_func.sdc $(LP_VIEWS)/icache_shift.sdc $(addprefix $(LP_VIEWS)/constraints/,$(VIEW_SDC))
B64_VIEWS := $(B64)/6_final_views
B64_HANDOFF := $(B64)/6_final.gds $(B64)/6_final.v $(B64)/6_final.spef \
	$(B64_VIEWS)/icache.lef $(B64_VIEWS)/icache_slow.lib $(B64_VIEWS)/icache_fast.lib \
	$(B64_VIEWS)/icache_func.sdc $(B64_VIEWS)/icache_shift.sdc $(addprefix $(B64_VIEWS)/constraints/,$(VIEW_SDC))

.PHONY: views check-views check-views-bad

views: $(HANDOFF) $(ECO_HANDOFF) $(FIX_HANDOFF) $(LP_HANDOFF) $(B64_HANDOFF)

# The thread count changes no view, so it stays out of their digests
VIEW_SETTINGS := $(filter-out THREADS=% ROUTE_THREADS=%,$(FINISH_ENV))

# Views of one revision: $(1) the stem of its final database, $(2) the stem of its logs
# and $(3) its clk period, empty for the one in constraints/func.sdc. The LEF abstract,
# each Liberty corner and the SDC copies have digests of their own, each session of the
# layout tool writes one view, and the DEF stands for the database.
define revision_views
$(1)_views/abstract.digest: $(1).def flow/finish.tcl FORCE
	$$(call input_digest,$(1).def flow/finish.tcl,$$(VIEW_SETTINGS))

$(1)_views/liberty.digest: $(1).def $(1).spef flow/finish.tcl $$(SDC_FILES) constraints/shift.sdc FORCE
	$$(call input_digest,$(1).def $(1).spef flow/finish.tcl $$(SDC_FILES) constraints/shift.sdc,$$(VIEW_SETTINGS) CLK_PERIOD=$(3))

$(1)_views/constraints.digest: $$(addprefix constraints/,$$(VIEW_SDC)) FORCE
	$$(call input_digest,$$(addprefix constraints/,$$(VIEW_SDC)),CLK_PERIOD=$(3))

$(1)_views/icache.lef: $(1)_views/abstract.digest
	$$(call finish_stage,flow/finish.tcl,$(2)_view_abstract,FINISH_VIEW=abstract FINAL=$(1))

$(1)_views/icache_slow.lib: $(1)_views/liberty.digest
	$$(call finish_stage,flow/finish.tcl,$(2)_view_slow,FINISH_VIEW=slow FINAL=$(1) CLK_PERIOD=$(3))

$(1)_views/icache_fast.lib: $(1)_views/liberty.digest
	$$(call finish_stage,flow/finish.tcl,$(2)_view_fast,FINISH_VIEW=fast FINAL=$(1) CLK_PERIOD=$(3))

$(1)_views/icache_func.sdc $(1)_views/icache_shift.sdc: $(1)_views/icache_%.sdc: $(1)_views/liberty.digest
	$$(call finish_stage,flow/finish.tcl,$(2)_view_sdc_$$*,FINISH_VIEW=sdc FINISH_MODE=$$* FINAL=$(1) CLK_PERIOD=$(3))

$$(addprefix $(1)_views/constraints/,$$(VIEW_SDC)) &: $(1)_views/constraints.digest
	mkdir -p $(1)_views/constraints
	cp constraints/common.sdc constraints/shift.sdc $(1)_views/constraints/
	$(if $(3),{ printf '# clk period of this revision\nset ::clk_period %s\n\n' $(3); cat constraints/func.sdc; },cat constraints/func.sdc) \
		> $(1)_views/constraints/func.sdc
endef

$(eval $(call revision_views,$(BUILD)/6_final,6))
$(eval $(call revision_views,$(ECO)/6_final,eco,$(ECO_PERIOD)))
$(eval $(call revision_views,$(FIX)/6_final,fix,$(ECO_PERIOD)))
$(eval $(call revision_views,$(LP_SPARE)/6_final,lp,$(LP_PERIOD)))
$(eval $(call revision_views,$(B64)/6_final,b64,$(B64_PERIOD)))

# Own check of the views
# Each revision and corner has a flat session on the routed block and then a Liberty
# session, which takes the flat one's reference arrivals. The pairs run at once on one
# thread each, and scripts/check_views.py judges them with the pins. $(1) is the results
# folder, $(2) the revisions as name:stem:views and $(3) the corners.
VIEW_CHECKS := $(BUILD)/checks/views
VIEW_CHECK_TOOL := openroad -exit -no_splash -threads 1
VIEW_REVISIONS := base:$(BUILD)/6_final:$(VIEWS) eco:$(ECO)/6_final:$(ECO_VIEWS) fix:$(FIX)/6_final:$(FIX_VIEWS) \
	lp:$(LP_SPARE)/6_final:$(LP_VIEWS) b64:$(B64)/6_final:$(B64_VIEWS)

define view_sessions
	@rm -rf $(1) && mkdir -p $(1)
	@jobs=; for revision in $(2); do \
		name=$${revision%%:*}; rest=$${revision#*:}; stem=$${rest%%:*}; views=$${rest#*:}; \
		for corner in $(3); do \
			run=$(1)/$${name}_$$corner; \
			echo "views check: $$name $$corner, log in $$run.log"; \
			{ $(FINISH_ENV) VIEW_DESIGN=$(DESIGN) VIEW_CORNER=$$corner VIEW_FOLDER=$$views \
				VIEW_DEF=$$stem.def VIEW_SPEF=$$stem.spef VIEW_SESSION=flat VIEW_OUT=$${run}_flat.tsv \
				$(VIEW_CHECK_TOOL) scripts/check_views.tcl && \
			  $(FINISH_ENV) VIEW_DESIGN=$(DESIGN) VIEW_CORNER=$$corner VIEW_FOLDER=$$views \
				VIEW_REFERENCE=$${run}_flat.tsv VIEW_SESSION=liberty VIEW_OUT=$${run}_liberty.tsv \
				$(VIEW_CHECK_TOOL) scripts/check_views.tcl; } > $$run.log 2>&1 & \
			jobs="$$jobs $$!:$$run"; \
		done; \
	done; \
	for job in $$jobs; do \
		wait $${job%%:*} || { tail -20 $${job#*:}.log; echo "views check: $${job#*:} did not finish"; }; \
	done
endef
view_judge = $(PYTHON_EXE) scripts/check_views.py --design $(DESIGN) --corners "$(3)" $(1) $(2)

check-views: $(HANDOFF) $(ECO_HANDOFF) $(FIX_HANDOFF) $(LP_HANDOFF) $(B64_HANDOFF) $(BUILD)/6_final.def $(ECO)/6_final.def \
		$(FIX)/6_final.def $(LP_SPARE)/6_final.def $(B64)/6_final.def scripts/check_views.tcl scripts/check_views.py
	$(call view_sessions,$(VIEW_CHECKS),$(VIEW_REVISIONS),slow fast)
	$(call view_judge,$(VIEW_CHECKS),$(VIEW_REVISIONS),slow fast)

# The check on bad views: the base revision's with one LEF pin on another side and one
# Liberty arc changed, as tests/cases/views/ makes them. It passes when the check fails
# on exactly those two.
VIEW_BAD := $(BUILD)/checks/views_bad

check-views-bad: $(HANDOFF) tests/cases/views/pin_moved.sed tests/cases/views/arc_changed.sed \
		scripts/check_views.tcl scripts/check_views.py
	rm -rf $(VIEW_BAD)/views && mkdir -p $(VIEW_BAD)/views
	cp -r $(VIEWS)/constraints $(VIEW_BAD)/views/
	sed -f tests/cases/views/pin_moved.sed $(VIEWS)/icache.lef > $(VIEW_BAD)/views/icache.lef
	sed -f tests/cases/views/arc_changed.sed $(VIEWS)/icache_slow.lib > $(VIEW_BAD)/views/icache_slow.lib
	! cmp -s $(VIEWS)/icache.lef $(VIEW_BAD)/views/icache.lef
	! cmp -s $(VIEWS)/icache_slow.lib $(VIEW_BAD)/views/icache_slow.lib
	$(call view_sessions,$(VIEW_BAD)/results,bad:$(BUILD)/6_final:$(VIEW_BAD)/views,slow)
	$(call view_judge,$(VIEW_BAD)/results,bad:$(BUILD)/6_final:$(VIEW_BAD)/views,slow) > $(VIEW_BAD)/check.txt; \
		status=$$?; cat $(VIEW_BAD)/check.txt; test $$status -eq 1
	grep -qF 'FAIL bad: pin apb_paddr[0] is on the east side in the LEF, the west side in the DEF' $(VIEW_BAD)/check.txt
	grep -qF 'FAIL bad slow: fetch_req setup:' $(VIEW_BAD)/check.txt
	grep -qF 'views check: FAIL (2)' $(VIEW_BAD)/check.txt
	@echo "views check on bad views: failed as expected"
