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
LP_HANDOFF := $(LP_SPARE)/6_final.gds $(LP_SPARE)/6_final.v \
	$(LP_FINAL_SPEF)/slow_1p08V_125C.spef $(LP_FINAL_SPEF)/fast_1p32V_m40C.spef \
	$(LP_VIEWS)/icache.lef $(LP_VIEWS)/icache_slow.lib $(LP_VIEWS)/icache_fast.lib \
	$(LP_VIEWS)/icache_func.sdc $(LP_VIEWS)/icache_shift.sdc $(addprefix $(LP_VIEWS)/constraints/,$(VIEW_SDC))
B64_VIEWS := $(B64_SPARE_STEM)_views
B64_HANDOFF := $(B64_SPARE_STEM).gds $(B64_SPARE_STEM).v \
	$(B64_FINAL_SPEF)/slow_1p08V_125C.spef $(B64_FINAL_SPEF)/fast_1p32V_m40C.spef \
	$(B64_VIEWS)/icache.lef $(B64_VIEWS)/icache_slow.lib $(B64_VIEWS)/icache_fast.lib \
	$(B64_VIEWS)/icache_func.sdc $(B64_VIEWS)/icache_shift.sdc $(addprefix $(B64_VIEWS)/constraints/,$(VIEW_SDC))

.PHONY: views check-views check-views-bad

views: $(HANDOFF) $(ECO_HANDOFF) $(FIX_HANDOFF) $(LP_HANDOFF) $(B64_HANDOFF)

# The thread count changes no view, so it stays out of their digests
VIEW_SETTINGS := $(filter-out THREADS=% ROUTE_THREADS=%,$(FINISH_ENV))

# Views of one revision: $(1) the stem of its final database, $(2) the stem of its logs,
# $(3) its clk period, empty for the one in constraints/func.sdc, and $(4) and $(5) the
# parasitics of the slow and the fast corner. The LEF abstract, each Liberty corner and
# the SDC copies have digests of their own, each session of the layout tool writes one
# view, and the DEF stands for the database. Each Liberty view is written with the digest
# of the SPEF that it read, which the views check compares with the one it times against.
define revision_views
$(1)_views/abstract.digest: $(1).def flow/finish.tcl FORCE
	$$(call input_digest,$(1).def flow/finish.tcl,$$(VIEW_SETTINGS))

$(1)_views/slow.digest: $(1).def $(4) flow/finish.tcl $$(SDC_FILES) constraints/shift.sdc FORCE
	$$(call input_digest,$(1).def $(4) flow/finish.tcl $$(SDC_FILES) constraints/shift.sdc,$$(VIEW_SETTINGS) CLK_PERIOD=$(3))

$(1)_views/fast.digest: $(1).def $(5) flow/finish.tcl $$(SDC_FILES) constraints/shift.sdc FORCE
	$$(call input_digest,$(1).def $(5) flow/finish.tcl $$(SDC_FILES) constraints/shift.sdc,$$(VIEW_SETTINGS) CLK_PERIOD=$(3))

$(1)_views/constraints.digest: $$(addprefix constraints/,$$(VIEW_SDC)) FORCE
	$$(call input_digest,$$(addprefix constraints/,$$(VIEW_SDC)),CLK_PERIOD=$(3))

$(1)_views/icache.lef: $(1)_views/abstract.digest
	$$(call finish_stage,flow/finish.tcl,$(2)_view_abstract,FINISH_VIEW=abstract FINAL=$(1))

$(1)_views/icache_slow.lib: $(1)_views/slow.digest
	@rm -f $(1)_views/parasitics_slow.md5
	$$(call finish_stage,flow/finish.tcl,$(2)_view_slow,FINISH_VIEW=slow FINAL=$(1) FINISH_SPEF=$(4) CLK_PERIOD=$(3))
	md5sum $(4) > $(1)_views/parasitics_slow.md5

$(1)_views/icache_fast.lib: $(1)_views/fast.digest
	@rm -f $(1)_views/parasitics_fast.md5
	$$(call finish_stage,flow/finish.tcl,$(2)_view_fast,FINISH_VIEW=fast FINAL=$(1) FINISH_SPEF=$(5) CLK_PERIOD=$(3))
	md5sum $(5) > $(1)_views/parasitics_fast.md5

$(1)_views/icache_func.sdc $(1)_views/icache_shift.sdc: $(1)_views/icache_%.sdc: $(1)_views/slow.digest
	$$(call finish_stage,flow/finish.tcl,$(2)_view_sdc_$$*,FINISH_VIEW=sdc FINISH_MODE=$$* FINAL=$(1) FINISH_SPEF=$(4) CLK_PERIOD=$(3))

$$(addprefix $(1)_views/constraints/,$$(VIEW_SDC)) &: $(1)_views/constraints.digest
	mkdir -p $(1)_views/constraints
	cp constraints/common.sdc constraints/shift.sdc $(1)_views/constraints/
	$(if $(3),{ printf '# clk period of this revision\nset ::clk_period %s\n\n' $(3); cat constraints/func.sdc; },cat constraints/func.sdc) \
		> $(1)_views/constraints/func.sdc
endef

# Releases 1.0 to 1.2 keep the flow's own SPEF for both corners. The low-power stepping
# and the derivative read sign-off's extraction of their layout with spares.
$(eval $(call revision_views,$(BUILD)/6_final,6,,$(BUILD)/6_final.spef,$(BUILD)/6_final.spef))
$(eval $(call revision_views,$(ECO)/6_final,eco,$(ECO_PERIOD),$(ECO)/6_final.spef,$(ECO)/6_final.spef))
$(eval $(call revision_views,$(FIX)/6_final,fix,$(ECO_PERIOD),$(FIX)/6_final.spef,$(FIX)/6_final.spef))
$(eval $(call revision_views,$(LP_SPARE)/6_final,lp,$(LP_PERIOD),$(LP_FINAL_SPEF)/slow_1p08V_125C.spef,$(LP_FINAL_SPEF)/fast_1p32V_m40C.spef))
$(eval $(call revision_views,$(B64_SPARE_STEM),b64,$(B64_PERIOD),$(B64_FINAL_SPEF)/slow_1p08V_125C.spef,$(B64_FINAL_SPEF)/fast_1p32V_m40C.spef))

# Own check of the views
# Each revision and corner has a flat session on the routed block and then a Liberty
# session, which takes the flat one's reference arrivals. The pairs run on one thread
# each, VIEW_CHECK_JOBS at a time, and scripts/check_views.py judges them with the pins.
# $(1) is the results folder, $(2) the revisions as name:stem:views, with the slow and
# fast corner's SPEF after them where these are not the final SPEF, and $(3) the corners.
VIEW_CHECKS := $(BUILD)/checks/views
VIEW_CHECK_TOOL := openroad -exit -no_splash -threads 1
VIEW_CHECK_JOBS := 4
LP_VIEW_REVISION := lp:$(LP_SPARE)/6_final:$(LP_VIEWS):$(LP_FINAL_SPEF)/slow_1p08V_125C.spef:$(LP_FINAL_SPEF)/fast_1p32V_m40C.spef
B64_VIEW_REVISION := b64:$(B64_SPARE_STEM):$(B64_VIEWS):$(B64_FINAL_SPEF)/slow_1p08V_125C.spef:$(B64_FINAL_SPEF)/fast_1p32V_m40C.spef
VIEW_REVISIONS := base:$(BUILD)/6_final:$(VIEWS) eco:$(ECO)/6_final:$(ECO_VIEWS) fix:$(FIX)/6_final:$(FIX_VIEWS) \
	$(LP_VIEW_REVISION) $(B64_VIEW_REVISION)

define view_sessions
	@rm -rf $(1) && mkdir -p $(1)
	@jobs=; for revision in $(2); do \
		fields=$$(echo "$$revision" | tr : ' '); set -- $$fields; \
		name=$$1; stem=$$2; views=$$3; slow=$${4:-}; fast=$${5:-}; \
		for corner in $(3); do \
			case $$corner in \
				slow) spef=$${slow:-$$stem.spef};; \
				fast) spef=$${fast:-$$stem.spef};; \
				*) echo "views check: no corner $$corner"; exit 1;; \
			esac; \
			run=$(1)/$${name}_$$corner; \
			echo "views check: $$name $$corner on $$spef, log in $$run.log"; \
			{ $(FINISH_ENV) VIEW_DESIGN=$(DESIGN) VIEW_CORNER=$$corner VIEW_FOLDER=$$views \
				VIEW_DEF=$$stem.def VIEW_SPEF=$$spef VIEW_SESSION=flat VIEW_OUT=$${run}_flat.tsv \
				$(VIEW_CHECK_TOOL) scripts/check_views.tcl && \
			  $(FINISH_ENV) VIEW_DESIGN=$(DESIGN) VIEW_CORNER=$$corner VIEW_FOLDER=$$views \
				VIEW_REFERENCE=$${run}_flat.tsv VIEW_SESSION=liberty VIEW_OUT=$${run}_liberty.tsv \
				$(VIEW_CHECK_TOOL) scripts/check_views.tcl; } > $$run.log 2>&1 & \
			jobs="$$jobs $$!:$$run"; \
			set -- $$jobs; \
			if [ $$# -ge $(VIEW_CHECK_JOBS) ]; then \
				wait $${1%%:*} || { tail -20 $${1#*:}.log; echo "views check: $${1#*:} did not finish"; }; \
				shift; jobs="$$*"; \
			fi; \
		done; \
	done; \
	for job in $$jobs; do \
		wait $${job%%:*} || { tail -20 $${job#*:}.log; echo "views check: $${job#*:} did not finish"; }; \
	done
endef
view_judge = $(PYTHON_EXE) scripts/check_views.py --design $(DESIGN) --corners "$(3)" $(1) $(2)

check-views: $(HANDOFF) $(ECO_HANDOFF) $(FIX_HANDOFF) $(LP_HANDOFF) $(B64_HANDOFF) $(BUILD)/6_final.def $(ECO)/6_final.def \
		$(FIX)/6_final.def $(LP_SPARE)/6_final.def $(B64_SPARE_STEM).def scripts/check_views.tcl scripts/check_views.py
	$(call view_sessions,$(VIEW_CHECKS),$(VIEW_REVISIONS),slow fast)
	$(call view_judge,$(VIEW_CHECKS),$(VIEW_REVISIONS),slow fast)

# The check on bad views: the base revision's with one LEF pin on another side and one
# Liberty arc changed, as tests/cases/views/ makes them. It passes when the check fails
# on exactly those two.
VIEW_BAD := $(BUILD)/checks/views_bad

check-views-bad: $(HANDOFF) tests/cases/views/pin_moved.sed tests/cases/views/arc_changed.sed \
		scripts/check_views.tcl scripts/check_views.py
	rm -rf $(VIEW_BAD)/views && mkdir -p $(VIEW_BAD)/views
	cp -r $(VIEWS)/constraints $(VIEWS)/parasitics_slow.md5 $(VIEW_BAD)/views/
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

# The check on the low-power stepping's views built from the wrong parasitics: its slow
# Liberty view written again from the flow's own SPEF, in a folder of its own, and timed
# against sign-off's slow extraction as make check-views does. It passes when the check
# fails on that view's SPEF.
VIEW_LP_BAD := $(BUILD)/checks/views_lp_bad

check-views-lp-bad: $(LP_HANDOFF) $(LP_SPARE)/6_final.spef scripts/check_views.tcl scripts/check_views.py
	rm -rf $(VIEW_LP_BAD) && mkdir -p $(VIEW_LP_BAD)/6_final_views
	ln -s $(abspath $(LP_SPARE)/6_final.odb) $(VIEW_LP_BAD)/6_final.odb
	cp -r $(LP_VIEWS)/icache.lef $(LP_VIEWS)/constraints $(VIEW_LP_BAD)/6_final_views/
	$(LP_FINISH_ENV) FINISH_VIEW=slow FINAL=$(VIEW_LP_BAD)/6_final FINISH_SPEF=$(LP_SPARE)/6_final.spef CLK_PERIOD=$(LP_PERIOD) \
		$(PNR) -exit flow/finish.tcl > $(VIEW_LP_BAD)/view_slow.log 2>&1 || { tail -30 $(VIEW_LP_BAD)/view_slow.log; exit 1; }
	md5sum $(LP_SPARE)/6_final.spef > $(VIEW_LP_BAD)/6_final_views/parasitics_slow.md5
	! cmp -s $(LP_VIEWS)/icache_slow.lib $(VIEW_LP_BAD)/6_final_views/icache_slow.lib
	$(call view_sessions,$(VIEW_LP_BAD)/results,$(subst $(LP_VIEWS),$(VIEW_LP_BAD)/6_final_views,$(LP_VIEW_REVISION)),slow)
	$(call view_judge,$(VIEW_LP_BAD)/results,$(subst $(LP_VIEWS),$(VIEW_LP_BAD)/6_final_views,$(LP_VIEW_REVISION)),slow) \
		> $(VIEW_LP_BAD)/check.txt; status=$$?; cat $(VIEW_LP_BAD)/check.txt; test $$status -eq 1
	grep -qF 'FAIL lp slow: the view was built from $(LP_SPARE)/6_final.spef, not from $(LP_FINAL_SPEF)/slow_1p08V_125C.spef' \
		$(VIEW_LP_BAD)/check.txt
	grep -q '^FAIL lp slow: [^ ]* setup: ' $(VIEW_LP_BAD)/check.txt
	@echo "views check on the low-power stepping's view from the wrong SPEF: failed as expected"

# Distance of the release 1.0 to 1.2 views from sign-off
# Their Liberty views stay on the flow's SPEF. This times each revision's ports flat on
# sign-off's own extraction of its layout, in the views check's sessions, and prints how
# far the views read from that. It judges nothing, because the views were not built from
# those SPEFs, but a session that did not finish fails it.
VIEW_OFFSET := $(BUILD)/checks/views_signoff
view_offset = $(1):$(2):$(3):$(VIEW_OFFSET)/$(1)/slow_1p08V_125C.spef:$(VIEW_OFFSET)/$(1)/fast_1p32V_m40C.spef
VIEW_OFFSET_REVISIONS := $(call view_offset,base,$(BUILD)/6_final,$(VIEWS)) \
	$(call view_offset,eco,$(ECO)/6_final,$(ECO_VIEWS)) $(call view_offset,fix,$(FIX)/6_final,$(FIX_VIEWS))
VIEW_OFFSET_SPEFS := $(foreach revision,base eco fix,$(addprefix $(VIEW_OFFSET)/$(revision)/,$(addsuffix .spef,$(SIGNOFF_SPEF_CORNERS))))

$(eval $(call signoff_extraction,$(VIEW_OFFSET)/base,signoff/icache.toml,signoff/revision-base.toml,signoff/icache.limits.toml,$(BUILD)/6_final))
$(eval $(call signoff_extraction,$(VIEW_OFFSET)/eco,signoff/icache.toml,signoff/revision-eco.toml,signoff/icache.limits.toml,$(ECO)/6_final))
$(eval $(call signoff_extraction,$(VIEW_OFFSET)/fix,signoff/icache-fix.toml,signoff/revision-fix.toml,signoff/icache.limits.toml,$(FIX)/6_final))

.PHONY: views-signoff-offset

views-signoff-offset: $(HANDOFF) $(ECO_HANDOFF) $(FIX_HANDOFF) $(VIEW_OFFSET_SPEFS) scripts/check_views.tcl scripts/check_views.py
	$(call view_sessions,$(VIEW_OFFSET)/results,$(VIEW_OFFSET_REVISIONS),slow fast)
	-$(call view_judge,$(VIEW_OFFSET)/results,$(VIEW_OFFSET_REVISIONS),slow fast) > $(VIEW_OFFSET)/offset.txt
	@grep -v '^FAIL [a-z]* [a-z]*: [^ ]* \(setup\|hold\): ' $(VIEW_OFFSET)/offset.txt
	@! grep -q 'cannot check' $(VIEW_OFFSET)/offset.txt

# The views check on the derivative alone (make check-views runs it with every revision).
# It stands after the hand-off lists, so that its prerequisites are known when it is read.
.PHONY: check-b64-views
check-b64-views: $(B64_HANDOFF) scripts/check_views.tcl scripts/check_views.py
	$(call view_sessions,$(B64_CHECKS)/views,$(B64_VIEW_REVISION),slow fast)
	$(call view_judge,$(B64_CHECKS)/views,$(B64_VIEW_REVISION),slow fast)
