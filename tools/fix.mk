# Synthesis and equivalence of the fix revision's patched RTL (flow/fix.mk), with the same
# script and settings as the frozen RTL

FIX_SYNTH_INPUTS := tools/synth.tcl $(FIX_DESIGN) $(FIX_PATCH) $(RTL_FILES) constraints/func.sdc constraints/common.sdc
EQUIV_FIX := $(FIX)/equiv

.PHONY: equiv-fix

$(FIX_SYNTH_DIR)/inputs.digest: $(FIX_SYNTH_INPUTS) FORCE
	$(call input_digest,$(FIX_SYNTH_INPUTS),$(SYNTH) $(PLATFORM) $(SRAM_VIEWS) $(THREADS))

$(FIX_SYNTH_NETLIST): $(FIX_SYNTH_DIR)/inputs.digest $(FIX_SOURCE)/applied
	rm -rf $(FIX_SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(FIX_DESIGN) $(FIX_SYNTH_DIR) $(THREADS) > $(FIX_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(FIX_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)|FLOW-040' $(FIX_SYNTH_DIR)/synth.log

# The final netlist of the fix revision against its patched RTL
equiv-fix: $(FIX)/6_final.def | $(FIX_SYNTH_NETLIST)
	rm -rf $(EQUIV_FIX) && mkdir -p $(EQUIV_FIX)/in
	$(REFERENCE) --remove-port scan_out -o $(EQUIV_FIX)/in/ref.v --findings $(EQUIV_FIX)/ref.findings $(FIX_RTL_FILES)
	DEF=$(FIX)/6_final.def NETLIST=$(EQUIV_FIX)/in/net.v DROP_PORTS=scan_out \
		$(PNR) -no_init -exit tools/def_netlist.tcl > $(EQUIV_FIX)/netlist.log 2>&1 || { tail -20 $(EQUIV_FIX)/netlist.log; exit 1; }
	cp -r $(FIX_SYNTH_DIR)/stages $(EQUIV_FIX)/in/stages
	$(EQUIV_JOB) > $(EQUIV_FIX)/job.yaml
	cd $$(readlink -f $(EQUIV_FIX)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; exit $$status
