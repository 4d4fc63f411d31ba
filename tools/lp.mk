# Synthesis and equivalence of the low-power stepping's patched RTL (flow/lp.mk), with the
# same script and settings as the frozen RTL

LP_SYNTH_DIR := $(LP)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/$(DESIGN).v
LP_SYNTH_INPUTS := tools/synth.tcl $(LP_DESIGN) $(FIX_PATCH) $(LP_PATCH) $(RTL_FILES) constraints/func.sdc constraints/common.sdc
EQUIV_LP := $(LP)/equiv
EQUIV_LP_SYNTH := $(LP)/equiv-synth

.PHONY: lp-synth equiv-lp-synth equiv-lp

lp-synth: $(LP_SYNTH_NETLIST)

$(LP_SYNTH_DIR)/inputs.digest: $(LP_SYNTH_INPUTS) FORCE
	$(call input_digest,$(LP_SYNTH_INPUTS),$(SYNTH) $(PLATFORM) $(SRAM_VIEWS) $(THREADS))

$(LP_SYNTH_NETLIST): $(LP_SYNTH_DIR)/inputs.digest $(LP_SOURCE)/applied
	rm -rf $(LP_SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(LP_DESIGN) $(LP_SYNTH_DIR) $(THREADS) > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)|FLOW-040' $(LP_SYNTH_DIR)/synth.log

# The synthesized netlist against the patched RTL
equiv-lp-synth: $(LP_SYNTH_NETLIST)
	rm -rf $(EQUIV_LP_SYNTH) && mkdir -p $(EQUIV_LP_SYNTH)/in
	$(REFERENCE) -o $(EQUIV_LP_SYNTH)/in/ref.v --findings $(EQUIV_LP_SYNTH)/ref.findings $(LP_RTL_FILES)
	cp $(LP_SYNTH_NETLIST) $(EQUIV_LP_SYNTH)/in/net.v
	cp -r $(LP_SYNTH_DIR)/stages $(EQUIV_LP_SYNTH)/in/stages
	$(EQUIV_JOB) > $(EQUIV_LP_SYNTH)/job.yaml
	cd $$(readlink -f $(EQUIV_LP_SYNTH)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; exit $$status

# The final netlist of the stepping with spares, scan outputs dropped, against the patched RTL
equiv-lp: $(LP_SPARE)/6_final.def | $(LP_SYNTH_NETLIST)
	rm -rf $(EQUIV_LP) && mkdir -p $(EQUIV_LP)/in
	$(REFERENCE) --remove-port scan_out -o $(EQUIV_LP)/in/ref.v --findings $(EQUIV_LP)/ref.findings $(LP_RTL_FILES)
	DEF=$(LP_SPARE)/6_final.def NETLIST=$(EQUIV_LP)/in/net.v DROP_PORTS=scan_out \
		$(PNR) -no_init -exit tools/def_netlist.tcl > $(EQUIV_LP)/netlist.log 2>&1 || { tail -20 $(EQUIV_LP)/netlist.log; exit 1; }
	cp -r $(LP_SYNTH_DIR)/stages $(EQUIV_LP)/in/stages
	$(EQUIV_JOB) > $(EQUIV_LP)/job.yaml
	cd $$(readlink -f $(EQUIV_LP)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; exit $$status
