# icache: RTL to GDS, hand-off views and sign-off

DESIGN := icache
BUILD := build/$(DESIGN)
THREADS ?= 8
export THREADS

.PHONY: all test model signoff drc-extra

all: views

include tools/tools.mk
include tools/eco.mk
include flow/flow.mk
include flow/finish.mk
include flow/fix.mk
include tools/fix.mk
include flow/eco_timing.mk
include flow/spare.mk
include flow/pictures.mk
include flow/views.mk
include flow/reports.mk
include models/model.mk
include scripts/checks.mk

# Continuous integration: the function checks of the frozen RTL and of the fix revision's
# patched copy, the fix's test on the frozen RTL, the flow through global placement with
# its equivalence proof, the early sign-off run and the floorplan check
test:
	signoff lock
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(THREADS)
	$(MAKE) fix-source
	signoff run signoff/$(DESIGN)-fix.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-fix-function -j $(THREADS)
	$(MAKE) fix-test-frozen
	$(MAKE) ci-flow
	$(MAKE) equiv-placed
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/2_1_gpl.def --out build/signoff/ci-early -j $(THREADS)
	python3 scripts/check_floorplan.py $(BUILD)/2_1_gpl.def
	$(MAKE) four-state

# Sign-off: the whole layout, the hand-off views, the own checks and the sign-off command
# The three revisions run side by side with the cores split. SIGNOFF_FLAGS may add
# --record or --release.
SIGNOFF_THREADS ?= 5
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff

signoff: views check-views check-layout scan-sim four-state eco fix fix-source equiv-fix check-eco-patch-bad reports
	python3 scripts/check_floorplan.py $(BUILD)/2_place.def
	@if grep -q "changed in every round so far: 0 " $(BUILD)/reports/eco*.rpt; then \
		cmp $(BUILD)/6_final.def $(BUILD)/eco/6_final.def && echo "clock-raise revision: no cell changed, DEF equal to the 110 MHz one"; fi
	@mkdir -p $(SIGNOFF_OUT)
	@echo "sign-off of the three revisions, logs in $(SIGNOFF_OUT)/$(DESIGN)-base.out, $(DESIGN)-eco.out and $(DESIGN)-fix.out"
	@signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out $(SIGNOFF_OUT)/$(DESIGN)-base > $(SIGNOFF_OUT)/$(DESIGN)-base.out 2>&1 & base=$$!; \
	signoff run signoff/$(DESIGN).toml -D revision=eco -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out $(SIGNOFF_OUT)/$(DESIGN)-eco > $(SIGNOFF_OUT)/$(DESIGN)-eco.out 2>&1 & eco=$$!; \
	signoff run signoff/$(DESIGN)-fix.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out $(SIGNOFF_OUT)/$(DESIGN)-fix > $(SIGNOFF_OUT)/$(DESIGN)-fix.out 2>&1 & fix=$$!; \
	wait $$base; base_status=$$?; wait $$eco; eco_status=$$?; wait $$fix; fix_status=$$?; \
	cat $(SIGNOFF_OUT)/$(DESIGN)-base.out $(SIGNOFF_OUT)/$(DESIGN)-eco.out $(SIGNOFF_OUT)/$(DESIGN)-fix.out; \
	test $$base_status -eq 0 && test $$eco_status -eq 0 && test $$fix_status -eq 0

# The kit's extra DRC rule sets on the 110 MHz GDS, in a drc-only run of their own (about
# five hours on four otherwise idle cores, run record 009). DRC_EXTRA_LAYOUT may name a
# copy of a released layout folder.
DRC_EXTRA_LAYOUT ?= $(BUILD)

drc-extra: $(DRC_EXTRA_LAYOUT)/6_final.gds $(DRC_EXTRA_LAYOUT)/6_final.def
	signoff run signoff/$(DESIGN)-drc-extra.toml --only drc -D layout=$(DRC_EXTRA_LAYOUT) \
		--out $(SIGNOFF_OUT)/drc-extra -j 4

# The README's picture, committed: make runs/icache_layout.png after a final layout
runs/icache_layout.png: $(BUILD)/6_final.def flow/picture.tcl
	mkdir -p $(BUILD)/readme
	$(LAYOUT_ENV) PICTURE_DEF=$< PICTURE_STEM=$(BUILD)/readme/icache PICTURE_DEMAND=0 PICTURE_WIDTH=900 \
		$(PICTURE_TOOL) flow/picture.tcl > $(LAYOUT_LOGS)/readme_picture.log 2>&1
	cp $(BUILD)/readme/icache_layout.png $@
