# Low-power stepping: the stepping's RTL with a same-line way memo, built through the whole
# flow on the release 1.0 floorplan and given spare cells as the spare revision was.
# Make applies the fix's patch and then the memo's to a copy of the RTL and testbench.

LP := $(BUILD)/lp
LP_PATCH := eco/way-memo.patch
LP_DESIGN := eco/design-lp.json
LP_SOURCE := $(LP)/src
LP_RTL_FILES := $(addprefix $(LP_SOURCE)/,$(RTL_FILES))

.PHONY: lp-source lp-bench-equal

lp-source: $(LP_SOURCE)/applied

# Patched copy of the RTL and the testbench
$(LP)/source.digest: $(FIX_PATCH) $(LP_PATCH) $(RTL_FILES) $(FIX_BENCH_FILES) FORCE
	$(call input_digest,$(FIX_PATCH) $(LP_PATCH) $(RTL_FILES) $(FIX_BENCH_FILES),patch -p1)

$(LP_SOURCE)/applied: $(LP)/source.digest
	rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	cp -r rtl tb $(LP_SOURCE)/
	patch -p1 -s -d $(LP_SOURCE) < $(FIX_PATCH)
	patch -p1 -s -d $(LP_SOURCE) < $(LP_PATCH)
	touch $@

$(LP_RTL_FILES): $(LP_SOURCE)/applied ;

# The low-power stepping's bench is the stepping's, file for file
lp-bench-equal: $(LP_SOURCE)/applied $(FIX_SOURCE)/applied
	diff -r $(FIX_SOURCE)/tb $(LP_SOURCE)/tb
	@echo "lp-bench-equal: the testbench of both steppings is the same"
