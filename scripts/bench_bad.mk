# Planted one-line faults that the testbench must catch. Each patch of tests/cases/bench/ is
# applied to a copy of the low-power stepping's and the derivative's sources, and the run
# named for it must then fail with its message. This passes only when every copy fails so.
# Included after the patched copies of flow/lp.mk and flow/b64.mk.
#   fall_through_slot_4: the BTIC fall-through compares the hit slot with 2'd4, so a parity
#   error in the BTIC words of a branch ending in slot 0 or 3 restarts the fetch at the
#   wrong group; run 4 checks the instruction delivered after each such branch.

BENCH_BAD := $(BUILD)/bench-bad
BENCH_BAD_CASES := fall_through_slot_4
BENCH_BAD_RUN_fall_through_slot_4 := btic
BENCH_BAD_MESSAGE_fall_through_slot_4 := after the BTIC parity error pc [0-9a-f]* came next, expected

.PHONY: bench-bad

bench-bad: $(LP_SOURCE)/applied $(B64_SOURCE)/applied $(addprefix tests/cases/bench/,$(addsuffix .patch,$(BENCH_BAD_CASES)))
	rm -rf $(BENCH_BAD)
	@jobs=; for case in $(BENCH_BAD_CASES); do \
		for version in lp:$(LP_SOURCE) b64:$(B64_SOURCE); do \
			work=$(BENCH_BAD)/$$case-$${version%%:*}; \
			mkdir -p $$work && cp -r $${version#*:}/rtl $${version#*:}/tb $$work/ && \
				patch -p1 -s -d $$work < tests/cases/bench/$$case.patch || exit 1; \
		done; \
	done; \
	$(foreach case,$(BENCH_BAD_CASES),for version in lp b64; do \
		work=$(BENCH_BAD)/$(case)-$$version; \
		BUILD_DIR=$(abspath $(BENCH_BAD))/$(case)-$$version/build sh $$work/tb/run.sh verilator \
			$(BENCH_BAD_RUN_$(case)) > $$work/run.log 2>&1 & jobs="$$jobs $$!"; \
	done;) \
	for job in $$jobs; do wait $$job; done; \
	status=0; \
	$(foreach case,$(BENCH_BAD_CASES),for version in lp b64; do \
		work=$(BENCH_BAD)/$(case)-$$version; log=$$work/build/$(BENCH_BAD_RUN_$(case)).log; \
		if grep -qx "BENCH PASS" $$log 2>/dev/null; then \
			echo "bench-bad: $(case) on $$version passed run $(BENCH_BAD_RUN_$(case))"; status=1; \
		elif ! grep -q "$(BENCH_BAD_MESSAGE_$(case))" $$log 2>/dev/null; then \
			tail -20 $$work/run.log; echo "bench-bad: $(case) on $$version failed for another reason"; status=1; \
		else \
			echo "bench-bad: $(case) on $$version: $$(grep -m1 "$(BENCH_BAD_MESSAGE_$(case))" $$log)"; \
		fi; \
	done;) \
	exit $$status
