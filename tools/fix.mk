# Synthesis and equivalence of the fix revision's patched RTL (flow/fix.mk), with the same
# script and settings as the frozen RTL

FIX_SYNTH_INPUTS := tools/synth.tcl $(FIX_DESIGN) $(FIX_PATCH) $(RTL_FILES) constraints/func.sdc constraints/common.sdc
EQUIV_FIX := $(FIX)/equiv

.PHONY: equiv-fix

$(FIX_SYNTH_DIR)/inputs.digest: $(FIX_SYNTH_INPUTS) FORCE
	$(call input_digest,$(FIX_SYNTH_INPUTS),$(SYNTH) $(PLATFORM) $(SRAM_VIEWS) $(THREADS))

$(FIX_SYNTH_NETLIST): $(FIX_SYNTH_DIR)/inputs.digest $(FIX_SOURCE)/applied
	$(call synthesize,$(FIX_DESIGN),$(FIX_SYNTH_DIR))

# The final netlist of the fix revision against its patched RTL
equiv-fix: $(FIX)/6_final.def | $(FIX_SYNTH_NETLIST)
	$(call equiv_layout,$(EQUIV_FIX),$(FIX)/6_final.def,$(FIX_SYNTH_DIR),$(FIX_RTL_FILES))
