# Directed loop of more taken branches than the block's BTIC holds (+test=btic_loop of the
# testbench, not one of its twelve runs) on the low-power stepping's RTL and on the 64-entry
# derivative's, each with the bench of its own copy. Included after scripts/checks.mk, whose
# CELL_MODELS it uses, and after the patched copies of flow/lp.mk and flow/b64.mk.

BTIC_LOOP := $(BUILD)/btic_loop
BTIC_LOOP_RUNS := $(BTIC_LOOP)/runs
BTIC_LOOP_VERSIONS := lp b64
BTIC_LOOP_BRANCHES ?= 56 64
BTIC_LOOP_TIMEOUT ?= 900
BTIC_LOOP_SOURCE_lp ?= $(LP_SOURCE)
BTIC_LOOP_SOURCE_b64 ?= $(B64_SOURCE)
BTIC_LOOP_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: btic-loop

# All runs go side by side. Each must end in BENCH PASS and print its figures per trained
# pass, and the derivative must predict every branch of the loop on every such pass.
btic-loop: $(LP_SOURCE)/applied $(B64_SOURCE)/applied
	rm -rf $(BTIC_LOOP_RUNS) && mkdir -p $(BTIC_LOOP_RUNS)
	@echo "btic-loop: $(BTIC_LOOP_BRANCHES) branches on $(BTIC_LOOP_VERSIONS), logs in $(BTIC_LOOP_RUNS)"
	@start=$$(date +%s); jobs=; \
	for version in $(BTIC_LOOP_VERSIONS); do \
		case $$version in \
			lp) source=$(BTIC_LOOP_SOURCE_lp);; \
			b64) source=$(BTIC_LOOP_SOURCE_b64);; \
		esac; \
		for branches in $(BTIC_LOOP_BRANCHES); do \
			run=$(BTIC_LOOP_RUNS)/$$version-$$branches; \
			printf '%s\n' $(CELL_MODELS) $(addprefix $$source/,$(RTL_FILES)) $(addprefix $$source/,$(BTIC_LOOP_BENCH)) \
				"+test=btic_loop +seed=1 +branches=$$branches +period_ns=9.09" > $$run.f; \
			{ timeout $(BTIC_LOOP_TIMEOUT) $(BTIC_LOOP_SIMULATOR) $$run.f > $$run.log 2>&1; echo $$? > $$run.status; } & \
			jobs="$$jobs $$!"; \
		done; \
	done; \
	for job in $$jobs; do wait $$job; done; \
	echo "btic-loop: $$(( $$(date +%s) - start )) s for all runs"
	@figures=$(BTIC_LOOP)/figures.tsv; status=0; \
	printf 'version\tbranches\tentries\tcycles_per_pass\tpredicted_per_pass\tmispredicted_per_pass\n' > $$figures; \
	for version in $(BTIC_LOOP_VERSIONS); do \
		for branches in $(BTIC_LOOP_BRANCHES); do \
			run=$(BTIC_LOOP_RUNS)/$$version-$$branches; \
			result=$$(grep -E '^BENCH (PASS|FAIL)' $$run.log | tail -n 1); \
			if [ "$$(cat $$run.status)" != 0 ] || [ "$$result" != "BENCH PASS" ]; then \
				grep -E 'ERROR|^BENCH' $$run.log | head -5; \
				echo "btic-loop: $$version, $$branches branches: exit status $$(cat $$run.status), $${result:-no result line}, log in $$run.log"; \
				status=1; continue; \
			fi; \
			entries=$$(sed -n 's/^btic_loop: [0-9]* taken branches, \([0-9]*\) BTIC entries.*/\1/p' $$run.log); \
			set -- $$(sed -n 's/^btic_loop: per pass \([0-9.]*\) cycles, \([0-9.]*\) predicted, \([0-9.]*\) mispredicted$$/\1 \2 \3/p' $$run.log); \
			if [ $$# -ne 3 ]; then \
				echo "btic-loop: $$version, $$branches branches: no figures per pass in $$run.log"; \
				status=1; continue; \
			fi; \
			printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$version $$branches "$$entries" $$1 $$2 $$3 >> $$figures; \
			if [ $$version = b64 ] && [ "$$3" != 0.00 ]; then \
				echo "btic-loop: the derivative mispredicted $$3 of $$branches branches per trained pass"; \
				status=1; \
			fi; \
		done; \
	done; \
	column -t $$figures; \
	exit $$status
