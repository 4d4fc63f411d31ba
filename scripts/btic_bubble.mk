# BTIC bubble check outside the twelve runs: the bench's workload and the directed loops of
# 16-bit, 32-bit and mixed code (+test=bubble_16, bubble_32, bubble_mixed) on the low-power
# stepping's RTL and on the derivative's, with the port monitor of tests/bubble/ bound into
# the testbench. A bubble is a cycle with instr_ready high and no slot valid while a
# predicted taken branch waits for its target. Every run must end in BENCH PASS with the
# monitor's figures, and no run of a judged version may have a bubble. The low-power
# stepping replays a BTIC group that align cannot take, so its figures are only reported.
# Included after scripts/checks.mk and the patched copies of flow/lp.mk and flow/b64.mk.

BTIC_BUBBLE ?= $(BUILD)/btic_bubble
BTIC_BUBBLE_RUNS := $(BTIC_BUBBLE)/runs
BTIC_BUBBLE_VERSIONS := lp b64
BTIC_BUBBLE_JUDGED ?= b64
BTIC_BUBBLE_LIMIT ?= 0
BTIC_BUBBLE_LOOPS ?= bubble_16 bubble_32 bubble_mixed
BTIC_BUBBLE_SEEDS ?= 1 2 3 4 5 6 7 8
BTIC_BUBBLE_JOBS ?= 4
BTIC_BUBBLE_TIMEOUT ?= 600
BTIC_BUBBLE_SOURCE_lp ?= $(LP_SOURCE)
BTIC_BUBBLE_SOURCE_b64 ?= $(B64_SOURCE)
BTIC_BUBBLE_MONITOR := tests/bubble/icache_bubble_monitor.sv tests/bubble/icache_bubble_bind.sv
BTIC_BUBBLE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: btic-bubble btic-bubble-bad

# Argument files of every run, VERSION-TEST-SEED.f, then at most BTIC_BUBBLE_JOBS runs at once
$(BTIC_BUBBLE)/done: $(LP_SOURCE)/applied $(B64_SOURCE)/applied $(BTIC_BUBBLE_MONITOR) FORCE
	rm -rf $(BTIC_BUBBLE_RUNS) $@ && mkdir -p $(BTIC_BUBBLE_RUNS)
	@for version in $(BTIC_BUBBLE_VERSIONS); do \
		case $$version in \
			lp) source=$(BTIC_BUBBLE_SOURCE_lp);; \
			b64) source=$(BTIC_BUBBLE_SOURCE_b64);; \
		esac; \
		for run in workload:1 $(foreach loop,$(BTIC_BUBBLE_LOOPS),$(foreach seed,$(BTIC_BUBBLE_SEEDS),$(loop):$(seed))); do \
			test=$${run%%:*}; seed=$${run#*:}; \
			printf '%s\n' $(CELL_MODELS) $(addprefix $$source/,$(RTL_FILES)) $(addprefix $$source/,$(BTIC_BUBBLE_BENCH)) \
				$(BTIC_BUBBLE_MONITOR) "+test=$$test +seed=$$seed +period_ns=9.09" > $(BTIC_BUBBLE_RUNS)/$$version-$$test-$$seed.f; \
		done; \
	done
	@echo "btic-bubble: $$(ls $(BTIC_BUBBLE_RUNS)/*.f | wc -l) runs, $(BTIC_BUBBLE_JOBS) at a time, logs in $(BTIC_BUBBLE_RUNS)"
	@start=$$(date +%s); \
	ls $(BTIC_BUBBLE_RUNS)/*.f | sed 's/\.f$$//' | \
		SIMULATOR='$(BTIC_BUBBLE_SIMULATOR)' xargs -P $(BTIC_BUBBLE_JOBS) -I RUN \
		sh -c 'timeout $(BTIC_BUBBLE_TIMEOUT) $$SIMULATOR RUN.f > RUN.log 2>&1; echo $$? > RUN.status'; \
	echo "btic-bubble: $$(( $$(date +%s) - start )) s for all runs"
	touch $@

btic-bubble: $(BTIC_BUBBLE)/done scripts/btic_bubble.py
	python3 scripts/btic_bubble.py $(BTIC_BUBBLE_RUNS) $(BTIC_BUBBLE)/figures.tsv \
		--judge $(BTIC_BUBBLE_JUDGED) --limit $(BTIC_BUBBLE_LIMIT)

# The same runs judged on the low-power stepping, whose replay makes bubbles in the 16-bit
# loops. It passes only when the check fails there.
btic-bubble-bad: $(BTIC_BUBBLE)/done scripts/btic_bubble.py
	@python3 scripts/btic_bubble.py $(BTIC_BUBBLE_RUNS) $(BTIC_BUBBLE)/figures_bad.tsv \
		--judge lp --limit $(BTIC_BUBBLE_LIMIT) > $(BTIC_BUBBLE)/bad.log; status=$$?; cat $(BTIC_BUBBLE)/bad.log; \
		[ $$status -eq 1 ] || { echo "btic-bubble-bad: the check did not fail on the low-power stepping (exit $$status)"; exit 1; }
	grep -q '^btic-bubble: lp bubble_16 seed [0-9]*: [1-9][0-9]* bubbles' $(BTIC_BUBBLE)/bad.log
	@echo "btic-bubble-bad: failed as expected"
