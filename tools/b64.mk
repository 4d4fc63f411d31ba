# Synthesis and equivalence of the 64-entry derivative's patched RTL (flow/b64.mk), with the
# same script and settings as the frozen RTL

B64_SYNTH_DIR := $(B64)/synth
B64_SYNTH_NETLIST := $(B64_SYNTH_DIR)/$(DESIGN).v
B64_SYNTH_INPUTS := tools/synth.tcl $(B64_DESIGN) $(FIX_PATCH) $(LP_PATCH) $(B64_PATCH) $(RTL_FILES) \
	constraints/func.sdc constraints/common.sdc
EQUIV_B64 := $(B64)/equiv
EQUIV_B64_SYNTH := $(B64)/equiv-synth

.PHONY: b64-synth equiv-b64-synth equiv-b64

b64-synth: $(B64_SYNTH_NETLIST)

$(B64_SYNTH_DIR)/inputs.digest: $(B64_SYNTH_INPUTS) FORCE
	$(call input_digest,$(B64_SYNTH_INPUTS),$(SYNTH) $(PLATFORM) $(SRAM_VIEWS) $(THREADS))

$(B64_SYNTH_NETLIST): $(B64_SYNTH_DIR)/inputs.digest $(B64_SOURCE)/applied
	rm -rf $(B64_SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(B64_DESIGN) $(B64_SYNTH_DIR) $(THREADS) > $(B64_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(B64_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)|FLOW-040' $(B64_SYNTH_DIR)/synth.log

# The synthesized netlist against the patched RTL
equiv-b64-synth: $(B64_SYNTH_NETLIST)
	rm -rf $(EQUIV_B64_SYNTH) && mkdir -p $(EQUIV_B64_SYNTH)/in
	$(REFERENCE) -o $(EQUIV_B64_SYNTH)/in/ref.v --findings $(EQUIV_B64_SYNTH)/ref.findings $(B64_RTL_FILES)
	cp $(B64_SYNTH_NETLIST) $(EQUIV_B64_SYNTH)/in/net.v
	cp -r $(B64_SYNTH_DIR)/stages $(EQUIV_B64_SYNTH)/in/stages
	$(EQUIV_JOB) > $(EQUIV_B64_SYNTH)/job.yaml
	cd $$(readlink -f $(EQUIV_B64_SYNTH)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; exit $$status

# The final netlist of the derivative, scan outputs dropped, against the patched RTL
equiv-b64: $(B64)/6_final.def | $(B64_SYNTH_NETLIST)
	rm -rf $(EQUIV_B64) && mkdir -p $(EQUIV_B64)/in
	$(REFERENCE) --remove-port scan_out -o $(EQUIV_B64)/in/ref.v --findings $(EQUIV_B64)/ref.findings $(B64_RTL_FILES)
	DEF=$(B64)/6_final.def NETLIST=$(EQUIV_B64)/in/net.v DROP_PORTS=scan_out \
		$(PNR) -no_init -exit tools/def_netlist.tcl > $(EQUIV_B64)/netlist.log 2>&1 || { tail -20 $(EQUIV_B64)/netlist.log; exit 1; }
	cp -r $(B64_SYNTH_DIR)/stages $(EQUIV_B64)/in/stages
	$(EQUIV_JOB) > $(EQUIV_B64)/job.yaml
	cd $$(readlink -f $(EQUIV_B64)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; exit $$status
