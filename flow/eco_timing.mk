# Timing of the fix revision on sign-off's parasitics
# The layout tool extracts at the nominal RC of the kit's rules, while sign-off takes
# their capacitance 12% up at the slow corner and 12% down at the fast one. On the fix
# revision that made the ECO stage read the path through the new gate 0.33 ns better
# than sign-off. Here the untouched nets keep sign-off's extraction of the 110 MHz
# database, and only the rerouted ones take the stage's own.
# The Makefile includes this after flow/fix.mk, whose settings it uses.

SIGNOFF_SPEF := $(BUILD)/signoff-spef
SIGNOFF_SPEF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FIX_TIMING := $(FIX)/timing
FIX_TIMING_PERIOD ?= 9.09

.PHONY: fix-timing

fix-timing: $(FIX_TIMING)/slow.rpt $(FIX_TIMING)/fast.rpt

# Sign-off's parasitics of the 110 MHz database
# Of the sign-off checks, parasitics alone extracts every corner, in about 3 minutes.
# Each run empties its folder, so the files are moved out of it.
$(addprefix $(SIGNOFF_SPEF)/base/,$(addsuffix .spef,$(SIGNOFF_SPEF_CORNERS))) &: $(BUILD)/6_final.def
	rm -rf $(SIGNOFF_SPEF)/base && mkdir -p $(SIGNOFF_SPEF)/base
	signoff run signoff/$(DESIGN).toml --only parasitics -D layout=$(BUILD) --out $(SIGNOFF_SPEF)/base/run \
		-j $(THREADS) > $(SIGNOFF_SPEF)/base/run.log 2>&1 || { tail -20 $(SIGNOFF_SPEF)/base/run.log; exit 1; }
	mv $(addprefix $(SIGNOFF_SPEF)/base/run/parasitics/,$(addsuffix .spef,$(SIGNOFF_SPEF_CORNERS))) $(SIGNOFF_SPEF)/base/

# Nets whose connections or wires differ from the 110 MHz database. The stage's report
# names only the nets whose pins changed, not the neighbours that the router moved aside.
$(FIX_TIMING)/rerouted.txt: $(BUILD)/6_final.def $(FIX)/5_fill.def
	mkdir -p $(FIX_TIMING)
	awk 'FNR == 1 { file++ } /^NETS / { inside = 1; next } /^END NETS/ { inside = 0 } \
		inside { if ($$1 == "-") { name = $$2; text = "" } text = text $$0 "\n"; \
			if ($$NF == ";") { if (file == 1) before[name] = text; else if (before[name] != text) print name } }' \
		$(BUILD)/6_final.def $(FIX)/5_fill.def > $@
	@test -s $@ || { echo "no net differs from the 110 MHz database"; rm -f $@; exit 1; }
	@echo "rerouted: $$(tr '\n' ' ' < $@)"

$(FIX_TIMING)/%.spef: $(SIGNOFF_SPEF)/base/%.spef $(FIX)/5_fill.spef $(FIX_TIMING)/rerouted.txt flow/eco_parasitics.py
	@$(PYTHON_EXE) flow/eco_parasitics.py $< $(FIX)/5_fill.spef $(FIX_TIMING)/rerouted.txt $@ > $(@:.spef=.log) \
		|| { cat $(@:.spef=.log); rm -f $@; exit 1; }
	@cat $(@:.spef=.log)

# One session a corner, with the worst path through each added cell
FIX_TIMING_SPEF_slow := $(FIX_TIMING)/slow_1p08V_125C.spef
FIX_TIMING_SPEF_fast := $(FIX_TIMING)/fast_1p32V_m40C.spef

$(FIX_TIMING)/slow.rpt: $(FIX_TIMING_SPEF_slow)
$(FIX_TIMING)/fast.rpt: $(FIX_TIMING_SPEF_fast)

$(FIX_TIMING)/slow.rpt $(FIX_TIMING)/fast.rpt: $(FIX)/5_fill.odb flow/eco_timing.tcl $(SDC_FILES)
	@echo "fix timing: $(basename $(@F)) corner, log in $(@:.rpt=.log)"
	@$(FINISH_ENV) ECO_TIMING_ODB=$(FIX)/5_fill.odb ECO_TIMING_SPEF=$(FIX_TIMING_SPEF_$(basename $(@F))) \
		ECO_TIMING_CORNER=$(basename $(@F)) ECO_TIMING_PERIOD=$(FIX_TIMING_PERIOD) \
		ECO_TIMING_THROUGH="$$(sed -n 's/^cells added: [0-9]* *//p' $(LAYOUT_REPORTS)/fix_eco.rpt)" \
		ECO_TIMING_OUT=$@ $(PNR) -exit flow/eco_timing.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	@sed -n '5,/^Startpoint/p' $@ | grep slack
