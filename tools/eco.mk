# Equivalence of a clock-raise ECO round with the frozen RTL, as the placed job does it.
# The synthesis stages are only read: the netlist is frozen, so they are never remade here.
ECO_DEF ?= $(BUILD)/eco/6_final.def
EQUIV_ECO ?= $(BUILD)/eco/equiv/final

.PHONY: equiv-eco

equiv-eco: $(ECO_DEF) | $(SYNTH_NETLIST)
	rm -rf $(EQUIV_ECO) && mkdir -p $(EQUIV_ECO)/in
	$(REFERENCE) --remove-port scan_out -o $(EQUIV_ECO)/in/ref.v --findings $(EQUIV_ECO)/ref.findings $(RTL_FILES)
	DEF=$(ECO_DEF) NETLIST=$(EQUIV_ECO)/in/net.v DROP_PORTS=scan_out \
		$(PNR) -no_init -exit tools/def_netlist.tcl > $(EQUIV_ECO)/netlist.log 2>&1 || { tail -20 $(EQUIV_ECO)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_ECO)/in/stages
	$(EQUIV_JOB) > $(EQUIV_ECO)/job.yaml
	cd $$(readlink -f $(EQUIV_ECO)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; exit $$status
