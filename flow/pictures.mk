# The README's pictures of the final layout, committed under runs/. The Makefile includes
# this after flow/finish.mk.

.PHONY: readme-pictures

all: readme-pictures
readme-pictures: runs/icache_layout.png runs/icache_floorplan.png

# Floorplan: SRAMs by role and cells coloured by unit, without wiring, fill or supply grid
FLOORPLAN_PICTURE_INPUTS := $(BUILD)/6_final.def flow/floorplan_picture.py

$(BUILD)/6_final_floorplan.digest: $(FLOORPLAN_PICTURE_INPUTS) FORCE
	$(call input_digest,$(FLOORPLAN_PICTURE_INPUTS),$(LAYOUT_KIT) $(LAYOUT_SRAM_VIEWS) $(LAYOUT_SRAMS))

runs/icache_floorplan.png: $(BUILD)/6_final_floorplan.digest
	@mkdir -p $(BUILD)/readme $(LAYOUT_LOGS)
	rm -f $(BUILD)/readme/icache_floorplan.png
	$(LAYOUT_ENV) $(PYTHON_EXE) flow/floorplan_picture.py $(BUILD)/6_final.def $(BUILD)/readme/icache_floorplan.png \
		> $(LAYOUT_LOGS)/floorplan_picture.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/floorplan_picture.log; exit 1; }
	@head -5 $(LAYOUT_LOGS)/floorplan_picture.log
	test -s $(BUILD)/readme/icache_floorplan.png
	cp $(BUILD)/readme/icache_floorplan.png $@

# The low-power stepping's routed layout with its spares, committed: make runs/icache_lp_layout.png
readme-pictures: runs/icache_lp_layout.png

runs/icache_lp_layout.png: $(LP)/spare/6_final.def flow/picture.tcl
	mkdir -p $(LP)/readme $(LP)/logs
	$(LAYOUT_ENV) PICTURE_DEF=$< PICTURE_STEM=$(LP)/readme/icache PICTURE_DEMAND=0 PICTURE_WIDTH=900 \
		$(PICTURE_TOOL) flow/picture.tcl > $(LP)/logs/readme_picture.log 2>&1
	cp $(LP)/readme/icache_layout.png $@

# The 64-entry derivative's routed layout with its spares, and its units on the
# derivative's outline, committed: make runs/icache_b64_layout.png runs/icache_b64_floorplan.png
readme-pictures: runs/icache_b64_layout.png runs/icache_b64_floorplan.png runs/icache_b64_spares.png

# The derivative's spare cells over its logic, committed: make runs/icache_b64_spares.png
runs/icache_b64_spares.png: $(B64_SPARE)/6_final.def flow/spare_picture.py
	$(B64_FINISH_ENV) $(PYTHON_EXE) flow/spare_picture.py $< $@

runs/icache_b64_layout.png: $(B64_SPARE)/6_final.def flow/picture.tcl
	mkdir -p $(B64)/readme $(B64)/logs
	$(B64_LAYOUT_ENV) PICTURE_DEF=$< PICTURE_STEM=$(B64)/readme/icache PICTURE_DEMAND=0 PICTURE_WIDTH=900 \
		$(PICTURE_TOOL) flow/picture.tcl > $(B64)/logs/readme_picture.log 2>&1
	cp $(B64)/readme/icache_layout.png $@

runs/icache_b64_floorplan.png: $(B64)/6_final.def flow/floorplan_picture.py
	mkdir -p $(B64)/readme $(B64)/logs
	$(B64_LAYOUT_ENV) $(PYTHON_EXE) flow/floorplan_picture.py $< $(B64)/readme/icache_floorplan.png \
		> $(B64)/logs/floorplan_picture.log 2>&1 || { tail -20 $(B64)/logs/floorplan_picture.log; exit 1; }
	test -s $(B64)/readme/icache_floorplan.png
	cp $(B64)/readme/icache_floorplan.png $@
