# Fix revision: the parity refetch fix of the next stepping, made in metal only on the
# spare revision's database. The frozen RTL and testbench stay as they are. Make applies
# the fix's patch to a copy of them, synthesizes the copy (tools/fix.mk), finds the
# smallest change to the spare layout's netlist that gives it the new function
# (flow/eco_patch.py), and wires it from spare cells (flow/eco_metal.tcl, flow/eco_splice.py).

FIX := $(BUILD)/fix
FIX_SPARE := $(BUILD)/spare
FIX_METAL := $(FIX)/metal
FIX_TOP_LAYER := Metal3
FIX_PATCH := eco/parity-refetch.patch
FIX_DESIGN := eco/design-fix.json
FIX_SOURCE := $(FIX)/src
FIX_RTL_FILES := $(addprefix $(FIX_SOURCE)/,$(RTL_FILES))
FIX_BENCH_FILES := $(sort $(wildcard tb/*))
FIX_SYNTH_DIR := $(FIX)/synth
FIX_SYNTH_NETLIST := $(FIX_SYNTH_DIR)/$(DESIGN).v

.PHONY: fix fix-source fix-test-frozen check-eco-patch-bad

fix: $(FIX)/6_final.gds $(FIX)/6_final.v $(FIX)/6_final.spef
fix-source: $(FIX_SOURCE)/applied

# Patched copy of the RTL and the testbench
$(FIX)/source.digest: $(FIX_PATCH) $(RTL_FILES) $(FIX_BENCH_FILES) FORCE
	$(call input_digest,$(FIX_PATCH) $(RTL_FILES) $(FIX_BENCH_FILES),patch -p1)

$(FIX_SOURCE)/applied: $(FIX)/source.digest
	rm -rf $(FIX_SOURCE) && mkdir -p $(FIX_SOURCE)
	cp -r rtl tb $(FIX_SOURCE)/
	patch -p1 -s -d $(FIX_SOURCE) < $(FIX_PATCH)
	touch $@

$(FIX_RTL_FILES): $(FIX_SOURCE)/applied ;

# Edits on the spare layout's netlist
FIX_PATCH_INPUTS := $(FIX_SYNTH_NETLIST) $(FIX_SPARE)/6_final.v flow/eco_patch.py

$(FIX)/patch.digest: $(FIX_PATCH_INPUTS) FORCE
	$(call input_digest,$(FIX_PATCH_INPUTS),$(FINISH_ENV))

$(FIX)/patch.tcl: $(FIX)/patch.digest
	$(FINISH_ENV) $(PYTHON_EXE) flow/eco_patch.py $(FIX_SYNTH_NETLIST) $(FIX_SPARE)/6_final.v fix $@ $(FIX)/patch.rpt \
		|| { rm -f $@; exit 1; }

# The metal-only ECO on the spare database, its final database and GDS
FIX_ECO_INPUTS := $(FIX)/patch.tcl $(FIX_SPARE)/6_final.def flow/eco_metal.tcl flow/eco_splice.py $(ECO_ROUTE_HOOK)
FIX_FINAL_INPUTS := $(FIX)/5_fill.def flow/finish.tcl
FIX_GDS_INPUTS := $(FIX)/6_final.def flow/gds.py
FIX_METAL_ENV := ECO_FROM=$(FIX_SPARE)/6_final.odb ECO_PATCH=$(FIX)/patch.tcl ECO_DIR=$(FIX) ECO_WORK=$(FIX_METAL) \
	ECO_NAME=fix_eco ECO_TOP_LAYER=$(FIX_TOP_LAYER) ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK)

$(FIX)/eco.digest: $(FIX_ECO_INPUTS) FORCE
	$(call input_digest,$(FIX_ECO_INPUTS),$(FINISH_ENV) $(FIX_TOP_LAYER))

$(FIX)/final.digest: $(FIX_FINAL_INPUTS) FORCE
	$(call input_digest,$(FIX_FINAL_INPUTS),$(FINISH_ENV))

$(FIX)/gds.digest: $(FIX_GDS_INPUTS) FORCE
	$(call input_digest,$(FIX_GDS_INPUTS),$(FINISH_ENV))

# Patch on spares, route of the changed nets in a scratch design, splice and check. The
# stage stops on a router marker, an antenna violation or any change to a cell, and
# then leaves no database.
$(FIX)/5_fill.odb: $(FIX)/eco.digest
	rm -f $@ $(FIX)/5_fill.def $(FIX)/5_fill.spef
	rm -rf $(FIX_METAL) && mkdir -p $(FIX_METAL)
	@date +%s.%N > $(FIX_METAL)/start
	$(call finish_stage,flow/eco_metal.tcl,fix_eco_connect,ECO_STEP=connect $(FIX_METAL_ENV))
	$(call finish_stage,flow/eco_metal.tcl,fix_eco_route,ECO_STEP=route $(FIX_METAL_ENV))
	$(PYTHON_EXE) flow/eco_splice.py splice $(FIX_METAL)/patched.def $(FIX_METAL)/routed.def \
		$(FIX_METAL)/nets.txt $(FIX_METAL)/spliced.def
	$(PYTHON_EXE) flow/eco_splice.py compare $(FIX_SPARE)/6_final.def $(FIX_METAL)/spliced.def \
		$(FIX_METAL)/nets.txt $(LAYOUT_KIT)/lef/sg13g2_tech.lef $(FIX_METAL)/compare.txt
	$(call finish_stage,flow/eco_metal.tcl,fix_eco,ECO_STEP=finish $(FIX_METAL_ENV))
	@sed -n '1,/^stage time/p' $(LAYOUT_REPORTS)/fix_eco.rpt | cut -c1-160

$(FIX)/5_fill.def $(FIX)/5_fill.spef: $(FIX)/5_fill.odb ;

$(FIX)/6_final.odb: $(FIX)/final.digest
	rm -f $@
	$(call finish_stage,flow/finish.tcl,fix_final,FINISH_FROM=$(FIX)/5_fill.odb FINAL=$(FIX)/6_final)

$(FIX)/6_final.def $(FIX)/6_final.v $(FIX)/6_final.spef: $(FIX)/6_final.odb ;

$(FIX)/6_final.gds: $(FIX)/gds.digest
	$(FINISH_ENV) $(PYTHON_EXE) flow/gds.py $(FIX)/6_final.def $@

# The fix's test on the frozen RTL: the patched testbench with the RTL of release 1.0.
# This passes only when run 6 fails there on the locked line of its last case.
fix-test-frozen: $(FIX_SOURCE)/applied
	rm -rf $(FIX)/frozen && mkdir -p $(FIX)/frozen
	cp -r rtl $(FIX_SOURCE)/tb $(FIX)/frozen/
	@echo "run 6 of the patched testbench on the frozen RTL, log in $(FIX)/frozen/run.log"
	@if BUILD_DIR=$(abspath $(FIX)/frozen/build) $(FIX)/frozen/tb/run.sh verilator parity > $(FIX)/frozen/run.log 2>&1; then \
		echo "fix-test-frozen: run 6 passes on the frozen RTL, so the test does not show the fault"; exit 1; fi
	@grep -q "locked line .* left its way" $(FIX)/frozen/build/parity.log || \
		{ tail -20 $(FIX)/frozen/run.log; echo "fix-test-frozen: run 6 failed for another reason"; exit 1; }
	@grep -E "ERROR|BENCH" $(FIX)/frozen/build/parity.log

# The patch search on a bad input: the new netlist with a second, unrelated change (its
# first nand2 made a nor2), which no single net can take. This passes only when the
# search stops.
check-eco-patch-bad: $(FIX_SYNTH_NETLIST) $(FIX_SPARE)/6_final.v
	mkdir -p $(FIX)/bad
	awk '/^  sg13g2_nand2_1 / && !done { sub("sg13g2_nand2_1", "sg13g2_nor2_1"); done = 1 } { print }' \
		$(FIX_SYNTH_NETLIST) > $(FIX)/bad/icache.v
	@if $(FINISH_ENV) $(PYTHON_EXE) flow/eco_patch.py $(FIX)/bad/icache.v $(FIX_SPARE)/6_final.v bad \
		$(FIX)/bad/patch.tcl $(FIX)/bad/patch.rpt > $(FIX)/bad/run.log 2>&1; then \
		echo "check-eco-patch-bad: a patch was found for two unrelated changes"; exit 1; fi
	@grep -x "eco_patch: no single net of the layout can take the change; the patch needs a copied cone" $(FIX)/bad/run.log
