# Timing of the ECO revisions on sign-off's parasitics
# The layout tool extracts at the nominal RC of the kit's rules, while sign-off takes
# their capacitance 12% up at the slow corner and 12% down at the fast one. On release
# 1.1's fix revision that made the ECO stage read the path through the new gate 0.33 ns
# better than sign-off. Here the untouched nets keep sign-off's extraction of the start
# database, and only the rerouted ones take the layout tool's own.
# The Makefile includes this after flow/fix.mk, whose settings it uses.

SIGNOFF_SPEF := $(BUILD)/signoff-spef
SIGNOFF_SPEF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SPARE := $(BUILD)/spare
ECO_TIMING_PERIODS := 9.09 8.696

.PHONY: eco-timing spare-timing fix-timing

eco-timing: spare-timing fix-timing

# Sign-off's parasitics of a start database: the 110 MHz one and the spare revision's
# Of the sign-off checks, parasitics alone extracts every corner, in about 3 minutes.
# Each run empties its folder, so the files are moved out of it.
SIGNOFF_SPEF_RUN_base := signoff/$(DESIGN).toml
SIGNOFF_SPEF_RUN_spare := signoff/$(DESIGN).toml -D revision=spare

$(addprefix $(SIGNOFF_SPEF)/base/,$(addsuffix .spef,$(SIGNOFF_SPEF_CORNERS))) &: $(BUILD)/6_final.def
	$(call signoff_spef,base)

$(addprefix $(SIGNOFF_SPEF)/spare/,$(addsuffix .spef,$(SIGNOFF_SPEF_CORNERS))) &: $(SPARE)/6_final.def $(SPARE)/6_final.gds
	$(call signoff_spef,spare)

define signoff_spef
	rm -rf $(SIGNOFF_SPEF)/$(1) && mkdir -p $(SIGNOFF_SPEF)/$(1)
	signoff run $(SIGNOFF_SPEF_RUN_$(1)) --only parasitics -D layout=$(BUILD) --out $(SIGNOFF_SPEF)/$(1)/run \
		-j $(THREADS) > $(SIGNOFF_SPEF)/$(1)/run.log 2>&1 || { tail -20 $(SIGNOFF_SPEF)/$(1)/run.log; exit 1; }
	mv $(addprefix $(SIGNOFF_SPEF)/$(1)/run/parasitics/,$(addsuffix .spef,$(SIGNOFF_SPEF_CORNERS))) $(SIGNOFF_SPEF)/$(1)/
endef

# Each revision, its start and the cells its paths are timed through
ECO_TIMING_DIR_spare := $(SPARE)
ECO_TIMING_START_spare := base
ECO_TIMING_START_DEF_spare := $(BUILD)/6_final.def
ECO_TIMING_THROUGH_spare :=
ECO_TIMING_DIR_fix := $(FIX)
ECO_TIMING_START_fix := spare
ECO_TIMING_START_DEF_fix := $(SPARE)/6_final.def
ECO_TIMING_THROUGH_fix = $$(sed -n 's/^cells used: [0-9]* *//p' $(LAYOUT_REPORTS)/fix_eco.rpt)

spare-timing: $(foreach period,$(ECO_TIMING_PERIODS),$(SPARE)/timing/slow_$(period).rpt $(SPARE)/timing/fast_$(period).rpt)
fix-timing: $(foreach period,$(ECO_TIMING_PERIODS),$(FIX)/timing/slow_$(period).rpt $(FIX)/timing/fast_$(period).rpt)

# Nets whose connections or wires differ from the start database. The stage reports name
# only the nets whose pins changed, not the neighbours that the router moved aside.
define eco_timing_rules
$(ECO_TIMING_DIR_$(1))/timing/rerouted.txt: $(ECO_TIMING_START_DEF_$(1)) $(ECO_TIMING_DIR_$(1))/6_final.def
	mkdir -p $$(dir $$@)
	awk 'FNR == 1 { file++ } /^NETS / { inside = 1; next } /^END NETS/ { inside = 0 } \
		inside { if ($$$$1 == "-") { name = $$$$2; text = "" } text = text $$$$0 "\n"; \
			if ($$$$NF == ";") { if (file == 1) before[name] = text; else if (before[name] != text) print name } }' \
		$$^ > $$@
	@test -s $$@ || { echo "no net differs from the start database"; rm -f $$@; exit 1; }
	@echo "$(1): $$$$(wc -l < $$@) nets differ from the start database"

$(ECO_TIMING_DIR_$(1))/timing/%.spef: $(SIGNOFF_SPEF)/$(ECO_TIMING_START_$(1))/%.spef $(ECO_TIMING_DIR_$(1))/6_final.spef \
		$(ECO_TIMING_DIR_$(1))/timing/rerouted.txt flow/eco_parasitics.py
	@$$(PYTHON_EXE) flow/eco_parasitics.py $$< $(ECO_TIMING_DIR_$(1))/6_final.spef $(ECO_TIMING_DIR_$(1))/timing/rerouted.txt $$@ \
		> $$(@:.spef=.log) || { cat $$(@:.spef=.log); rm -f $$@; exit 1; }
	@tail -3 $$(@:.spef=.log)

# One session a corner and period
$(ECO_TIMING_DIR_$(1))/timing/slow_%.rpt: $(ECO_TIMING_DIR_$(1))/timing/slow_1p08V_125C.spef $(ECO_TIMING_DIR_$(1))/6_final.odb \
		flow/eco_timing.tcl $(SDC_FILES)
	$$(call eco_timing,$(1),slow,$$*,$$<)

$(ECO_TIMING_DIR_$(1))/timing/fast_%.rpt: $(ECO_TIMING_DIR_$(1))/timing/fast_1p32V_m40C.spef $(ECO_TIMING_DIR_$(1))/6_final.odb \
		flow/eco_timing.tcl $(SDC_FILES)
	$$(call eco_timing,$(1),fast,$$*,$$<)
endef

define eco_timing
	@echo "$(1) timing: $(2) corner at $(3) ns, log in $(@:.rpt=.log)"
	@$(FINISH_ENV) ECO_TIMING_ODB=$(ECO_TIMING_DIR_$(1))/6_final.odb ECO_TIMING_SPEF=$(4) \
		ECO_TIMING_CORNER=$(2) ECO_TIMING_PERIOD=$(3) ECO_TIMING_THROUGH="$(ECO_TIMING_THROUGH_$(1))" \
		ECO_TIMING_OUT=$@ $(PNR) -exit flow/eco_timing.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	@sed -n '5,/^Startpoint/p' $@ | grep slack
endef

$(eval $(call eco_timing_rules,spare))
$(eval $(call eco_timing_rules,fix))
