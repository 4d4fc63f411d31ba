# Sign-off reports of each revision from its final layout: timing by mode, corner, path
# group and port group, and the workload's power and static IR drop. The 115 MHz
# steppings (the fix revision and the low-power stepping) are also reported at the 110 MHz
# period. The low-power stepping and the derivative are reported on sign-off's extraction
# of each corner, the others on the flow's own SPEF.
# The Makefile includes this after flow/finish.mk, whose settings it uses.

REPORT_THREADS ?= 4
REPORT_REVISIONS := base eco fix fix-909 lp lp-909 b64
REPORT_MODES := func shift
REPORT_CORNERS := slow fast

# Final layout and clk period of each revision
REPORT_STEM_base := $(BUILD)/6_final
REPORT_PERIOD_base := 9.09
REPORT_STEM_eco := $(ECO)/6_final
REPORT_PERIOD_eco := $(ECO_PERIOD)
REPORT_STEM_fix := $(FIX)/6_final
REPORT_PERIOD_fix := $(ECO_PERIOD)
REPORT_STEM_fix-909 := $(FIX)/6_final
REPORT_PERIOD_fix-909 := 9.09
REPORT_STEM_lp := $(LP_SPARE)/6_final
REPORT_PERIOD_lp := $(LP_PERIOD)
REPORT_STEM_lp-909 := $(LP_SPARE)/6_final
REPORT_PERIOD_lp-909 := 9.09
REPORT_STEM_b64 := $(B64_SPARE_STEM)
REPORT_PERIOD_b64 := $(B64_PERIOD)

# Folder of sign-off's SPEF of each corner, where a revision is reported on those
REPORT_PARASITICS_lp := $(LP_FINAL_SPEF)
REPORT_PARASITICS_lp-909 := $(LP_FINAL_SPEF)
REPORT_PARASITICS_b64 := $(B64_FINAL_SPEF)

TYPICAL_LIBS := $(LAYOUT_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
BENCH_FILES := $(filter tb/%,$(file < tb/files.f))
REPORT_SCRIPTS := flow/reports_timing.tcl flow/reports_latency.tcl flow/reports_ir.tcl flow/reports_summary.py \
	constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(BENCH_FILES)

# Names inside a recipe of reports-REVISION
REPORT_REVISION = $(patsubst reports-%,%,$@)
REPORT_STEM = $(REPORT_STEM_$(REPORT_REVISION))
REPORT_PERIOD = $(REPORT_PERIOD_$(REPORT_REVISION))
REPORT_OUT = $(LAYOUT_REPORTS)/signoff-$(REPORT_REVISION)
REPORT_ENV = $(FINISH_ENV) THREADS=$(REPORT_THREADS) REPORT_DIR=$(REPORT_OUT) \
	REPORT_REVISION=$(REPORT_REVISION) REPORT_ODB=$(REPORT_STEM).odb REPORT_PERIOD=$(REPORT_PERIOD)
report_spef = $(if $(REPORT_PARASITICS_$(REPORT_REVISION)),$(REPORT_PARASITICS_$(REPORT_REVISION))/$(1).spef,$(REPORT_STEM).spef)
corner_spef = case $$corner in slow) spef=$(call report_spef,slow_1p08V_125C);; \
	fast) spef=$(call report_spef,fast_1p32V_m40C);; *) echo "reports: no corner $$corner"; exit 1;; esac

.PHONY: reports $(addprefix reports-,$(REPORT_REVISIONS))

reports: $(addprefix reports-,$(REPORT_REVISIONS))

# One revision at a time, so that make -j keeps the reports within REPORT_THREADS
.NOTPARALLEL: reports

reports-base: $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.spef $(VIEWS)/icache_slow.lib $(VIEWS)/icache_fast.lib $(REPORT_SCRIPTS)
reports-eco: $(ECO)/6_final.odb $(ECO)/6_final.v $(ECO)/6_final.spef $(ECO_VIEWS)/icache_slow.lib $(ECO_VIEWS)/icache_fast.lib $(REPORT_SCRIPTS)
reports-fix reports-fix-909: $(FIX)/6_final.odb $(FIX)/6_final.v $(FIX)/6_final.spef $(FIX_VIEWS)/icache_slow.lib $(FIX_VIEWS)/icache_fast.lib $(REPORT_SCRIPTS)
reports-lp reports-lp-909: $(LP_SPARE)/6_final.odb $(LP_SPARE)/6_final.v $(addprefix $(LP_FINAL_SPEF)/,$(addsuffix .spef,$(SIGNOFF_SPEF_CORNERS))) \
	$(LP_VIEWS)/icache_slow.lib $(LP_VIEWS)/icache_fast.lib $(REPORT_SCRIPTS)
reports-b64: $(B64_SPARE_STEM).odb $(B64_SPARE_STEM).v $(addprefix $(B64_FINAL_SPEF)/,$(addsuffix .spef,$(SIGNOFF_SPEF_CORNERS))) \
	$(B64_VIEWS)/icache_slow.lib $(B64_VIEWS)/icache_fast.lib $(REPORT_SCRIPTS)

$(addprefix reports-,$(REPORT_REVISIONS)):
	rm -rf $(REPORT_OUT) && mkdir -p $(REPORT_OUT)/logs

	@# Timing, a session for each mode and corner
	@for mode in $(REPORT_MODES); do \
		for corner in $(REPORT_CORNERS); do \
			log=$(REPORT_OUT)/logs/timing_$${mode}_$$corner.log; \
			$(corner_spef); \
			echo "reports $(REPORT_REVISION): $$mode mode, $$corner corner on $$spef, log in $$log"; \
			$(REPORT_ENV) REPORT_SPEF=$$spef REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SDC=constraints/$$mode.sdc \
				$(PNR) -exit flow/reports_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
			if grep -E 'STA-[0-9]+\].* not found' $$log; then \
				echo "reports $(REPORT_REVISION): a constraint matches nothing"; exit 1; fi; \
		done; \
	done

	@# Clock insertion delay, a session for each corner
	@for corner in $(REPORT_CORNERS); do \
		log=$(REPORT_OUT)/logs/latency_$$corner.log; \
		$(corner_spef); \
		echo "reports $(REPORT_REVISION): clock insertion delay, $$corner corner on $$spef, log in $$log"; \
		$(REPORT_ENV) REPORT_SPEF=$$spef REPORT_CORNER=$$corner $(PNR) -exit flow/reports_latency.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		cat $(REPORT_OUT)/latency_$$corner.rpt; \
	done

	@# Workload on the final netlist at the revision's period
	@echo "reports $(REPORT_REVISION): workload simulation, log in $(REPORT_OUT)/logs/workload.log"
	@{ echo $(CELL_MODELS) $(REPORT_STEM).v $(BENCH_FILES); \
		echo "+test=workload +seed=1 +period_ns=$(REPORT_PERIOD)"; } > $(REPORT_OUT)/workload.f
	@$(call WORKLOAD_SIMULATOR,$(REPORT_OUT)/workload.vcd,$(REPORT_OUT)/workload.f) \
		> $(REPORT_OUT)/logs/workload.log 2>&1 || { tail -20 $(REPORT_OUT)/logs/workload.log; exit 1; }
	@grep -E '^BENCH (PASS|FAIL)' $(REPORT_OUT)/logs/workload.log | tail -n 1 | grep -qx 'BENCH PASS' || \
		{ tail -20 $(REPORT_OUT)/logs/workload.log; echo "reports $(REPORT_REVISION): the workload run failed"; exit 1; }

	@# Power and IR drop from the workload's activity
	@echo "reports $(REPORT_REVISION): power and IR drop, log in $(REPORT_OUT)/logs/ir.log"
	@$(REPORT_ENV) REPORT_SPEF=$(call report_spef,typ_1p20V_25C) TYPICAL_LIBS="$(TYPICAL_LIBS)" REPORT_VCD=$(REPORT_OUT)/workload.vcd \
		$(PNR) -exit flow/reports_ir.tcl > $(REPORT_OUT)/logs/ir.log 2>&1 || { tail -20 $(REPORT_OUT)/logs/ir.log; exit 1; }
	@if grep -E 'STA-[0-9]+\].* not found' $(REPORT_OUT)/logs/ir.log; then \
		echo "reports $(REPORT_REVISION): a constraint matches nothing"; exit 1; fi
	rm $(REPORT_OUT)/workload.vcd

	python3 flow/reports_summary.py $(REPORT_OUT) $(REPORT_REVISION) $(REPORT_PERIOD) $(REPORT_STEM) \
		> $(REPORT_OUT)/summary.rpt
	@cat $(REPORT_OUT)/summary.rpt
