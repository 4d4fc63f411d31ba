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
include flow/signoff_spef.mk
include flow/fix.mk
include tools/fix.mk
include flow/lp.mk
include tools/lp.mk
include flow/b64.mk
include tools/b64.mk
include flow/eco_timing.mk
include flow/spare.mk
include flow/pictures.mk
include flow/views.mk
include flow/reports.mk
include models/model.mk
include scripts/checks.mk
include scripts/lockstep.mk
include scripts/btic_loop.mk
include scripts/btic_bubble.mk
include scripts/bench_bad.mk

# Continuous integration: the function checks of the frozen RTL and of the patched copies
# of both steppings and the 64-entry derivative, side by side, the fix's test on the
# frozen RTL, the short lockstep of the two steppings and its runs on broken memos, the
# BTIC bubble check on the low-power and derivative RTL, the testbench on planted faults
# (beside the function checks),
# the flow through global placement with its equivalence proof, the early sign-off run and
# the floorplan check
test:
	signoff lock
	$(MAKE) -j2 ci-function bench-bad
	$(MAKE) fix-test-frozen lp-bench-equal
	$(MAKE) lockstep-short lockstep-bad
	$(MAKE) btic-bubble btic-bubble-bad
	$(MAKE) ci-flow
	$(MAKE) equiv-placed
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/2_1_gpl.def --out build/signoff/ci-early -j $(THREADS)
	python3 scripts/check_floorplan.py $(BUILD)/2_1_gpl.def
	$(MAKE) four-state

# The four function runs go side by side with four threads each, which keeps more of the
# cores busy than one run at a time with eight
CI_FUNCTION_THREADS ?= 4
CI_FUNCTION_RUNS := base:signoff/$(DESIGN).toml fix:signoff/$(DESIGN)-fix.toml lp:signoff/$(DESIGN)-lp.toml \
	b64:signoff/$(DESIGN)-b64.toml

.PHONY: ci-function
ci-function: fix-source lp-source b64-source
	@mkdir -p build/signoff
	@jobs=; for run in $(CI_FUNCTION_RUNS); do \
		name=$${run%%:*}; config=$${run#*:}; \
		echo "signoff run $$config --only lock,design,bench,coverage,mutants, log in build/signoff/ci-$$name-function.out"; \
		signoff run $$config --only lock,design,bench,coverage,mutants --out build/signoff/ci-$$name-function \
			-j $(CI_FUNCTION_THREADS) > build/signoff/ci-$$name-function.out 2>&1 & jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for run in $(CI_FUNCTION_RUNS); do cat build/signoff/ci-$${run%%:*}-function.out; done; \
	exit $$status

# Sign-off: the whole layout, the hand-off views, the own checks and the sign-off command
# The six revisions run in two batches of three with the cores split, because five DRC
# runs at once left about 1 GB of 47 GB free. Free memory and disk are sampled
# throughout each batch, and either falling under 5 GB fails the target (minima in
# build/signoff/resources-N.log). SIGNOFF_FLAGS may add --record or --release.
SIGNOFF_THREADS ?= 5
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff
SIGNOFF_BATCH_1 := base eco spare
SIGNOFF_BATCH_2 := fix lp b64
SIGNOFF_CONFIG_base := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_eco := signoff/$(DESIGN).toml -D revision=eco
SIGNOFF_CONFIG_spare := signoff/$(DESIGN).toml -D revision=spare
SIGNOFF_CONFIG_fix := signoff/$(DESIGN)-fix.toml
SIGNOFF_CONFIG_lp := signoff/$(DESIGN)-lp.toml
SIGNOFF_CONFIG_b64 := signoff/$(DESIGN)-b64.toml

signoff: views check-views check-layout scan-sim four-state eco spare fix fix-source equiv-fix check-eco-patch-bad \
		check-spare-layouts check-spare-bad eco-timing lp lp-bench-equal equiv-lp check-lp-layout \
		check-lp-floorplan-bad lockstep lockstep-bad reports b64-layout b64 b64-gate b64-gate-bad check-b64-layout \
		check-b64-floorplan-bad check-b64-spare-count-bad equiv-b64-synth equiv-b64 btic-loop btic-bubble btic-bubble-bad \
		lockstep-b64
	python3 scripts/check_floorplan.py $(BUILD)/2_place.def
	@if grep -q "changed in every round so far: 0 " $(BUILD)/reports/eco*.rpt; then \
		cmp $(BUILD)/6_final.def $(BUILD)/eco/6_final.def && echo "clock-raise revision: no cell changed, DEF equal to the 110 MHz one"; fi
	@mkdir -p $(SIGNOFF_OUT)
	@echo "sign-off of six revisions in two batches, logs in $(SIGNOFF_OUT)/$(DESIGN)-REVISION.out"
	@status=0; \
	scripts/resource_watch.sh $(SIGNOFF_OUT)/resources-1.log \
		$(MAKE) --no-print-directory signoff-batch SIGNOFF_BATCH="$(SIGNOFF_BATCH_1)" || status=1; \
	scripts/resource_watch.sh $(SIGNOFF_OUT)/resources-2.log \
		$(MAKE) --no-print-directory signoff-batch SIGNOFF_BATCH="$(SIGNOFF_BATCH_2)" || status=1; \
	exit $$status

# One batch: the revisions named in SIGNOFF_BATCH side by side
.PHONY: signoff-batch
signoff-batch:
	@test -n "$(SIGNOFF_BATCH)"
	@jobs=; for revision in $(SIGNOFF_BATCH); do \
		case $$revision in \
			base) config="$(SIGNOFF_CONFIG_base)";; eco) config="$(SIGNOFF_CONFIG_eco)";; \
			spare) config="$(SIGNOFF_CONFIG_spare)";; fix) config="$(SIGNOFF_CONFIG_fix)";; \
			lp) config="$(SIGNOFF_CONFIG_lp)";; b64) config="$(SIGNOFF_CONFIG_b64)";; \
			*) echo "signoff-batch: no revision $$revision"; exit 1;; \
		esac; \
		signoff run $$config -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN)-$$revision \
			> $(SIGNOFF_OUT)/$(DESIGN)-$$revision.out 2>&1 & jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for revision in $(SIGNOFF_BATCH); do cat $(SIGNOFF_OUT)/$(DESIGN)-$$revision.out; done; \
	exit $$status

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

# Workload power by group (SRAMs by role, clock network, registers, other logic, leakage)
# from the sign-off runs of make signoff, and the same on a listing with one SRAM left out,
# which must fail
POWER_RUNS := base-110:$(SIGNOFF_OUT)/$(DESIGN)-base fix-115:$(SIGNOFF_OUT)/$(DESIGN)-fix \
	lp-115:$(SIGNOFF_OUT)/$(DESIGN)-lp b64-115:$(SIGNOFF_OUT)/$(DESIGN)-b64
POWER_BAD := $(BUILD)/checks/power_bad

.PHONY: power-breakdown check-power-breakdown-bad

power-breakdown: scripts/power_breakdown.py
	mkdir -p $(LAYOUT_REPORTS)
	python3 scripts/power_breakdown.py $(subst :,=,$(POWER_RUNS)) | tee $(LAYOUT_REPORTS)/power_breakdown.txt

check-power-breakdown-bad: scripts/power_breakdown.py tests/cases/power/drop_tag_sram.sed
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	cp $(SIGNOFF_OUT)/$(DESIGN)-fix/report.json $(POWER_BAD)/
	sed -f tests/cases/power/drop_tag_sram.sed $(SIGNOFF_OUT)/$(DESIGN)-fix/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	@if python3 scripts/power_breakdown.py bad=$(POWER_BAD) > $(POWER_BAD)/run.log 2>&1; then \
		echo "check-power-breakdown-bad: a listing without a tag SRAM was read"; exit 1; fi
	grep -xF "power_breakdown: $(POWER_BAD): 1 tag SRAMs, expected 2" $(POWER_BAD)/run.log
