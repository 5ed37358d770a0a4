include flow/floorplan.cfg
FLOORPLAN_SETTINGS := $(shell sed -n 's/^\([A-Z_0-9]*\) *=.*/\1/p' flow/floorplan.cfg)
export $(FLOORPLAN_SETTINGS)

PLACE_INPUTS = flow/floorplan.cfg flow/config.mk
CHECK_FLOORPLAN = openroad -no_init -no_splash -threads $(NUM_THREADS) -python scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-selftest layout-png

# floorplan, macro row, pins, taps and scan swap
$(eval $(call stage,floorplan,$(BUILD)/2_floorplan.odb,$(SCRIPTS)/floorplan.tcl $(PLACE_INPUTS) $(BUILD)/1_synth.v,$(OPENROAD) $(SCRIPTS)/floorplan.tcl))

# power grid
$(eval $(call stage,pdn,$(BUILD)/3_pdn.odb,$(SCRIPTS)/pdn.tcl $(PLACE_INPUTS) $(BUILD)/2_floorplan.odb,$(OPENROAD) $(SCRIPTS)/pdn.tcl))

# global placement and scan stitching
$(eval $(call stage,place_global,$(BUILD)/4_1_gpl.odb,$(SCRIPTS)/place_global.tcl $(SCRIPTS)/port_buffers.tcl $(PLACE_INPUTS) $(FLOW_INPUTS) $(BUILD)/3_pdn.odb,$(OPENROAD) $(SCRIPTS)/place_global.tcl))

# repair and detailed placement
$(eval $(call stage,place_detail,$(BUILD)/4_2_dpl.odb,$(SCRIPTS)/place_detail.tcl $(SCRIPTS)/port_buffers.tcl $(PLACE_INPUTS) $(FLOW_INPUTS) $(BUILD)/4_1_gpl.odb,$(OPENROAD) $(SCRIPTS)/place_detail.tcl))

# floorplan targets
check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/4_2_dpl.odb
	$(CHECK_FLOORPLAN) --floorplan $(BUILD)/2_floorplan.odb --placed $(BUILD)/4_2_dpl.odb

# The self-test spoils a copy of the placed database three times, one macro
# moved down, one west pin moved to the north edge and every cell swapped to
# SLVT, and passes only when the check fails on each for that reason.
check-floorplan-selftest: $(BUILD)/2_floorplan.odb $(BUILD)/4_2_dpl.odb
	@mkdir -p $(BUILD)/selftest
	@for defect in macro pin slvt; do \
	  $(CHECK_FLOORPLAN) --spoil $$defect --placed $(BUILD)/4_2_dpl.odb \
	    --output $(BUILD)/selftest/$$defect.odb > $(BUILD)/selftest/$$defect.spoil.log 2>&1 \
	    || { echo "selftest: cannot spoil $$defect"; exit 1; }; \
	  $(CHECK_FLOORPLAN) --floorplan $(BUILD)/2_floorplan.odb --placed $(BUILD)/selftest/$$defect.odb \
	    > $(BUILD)/selftest/$$defect.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^MISS $$defect" $(BUILD)/selftest/$$defect.log; then \
	    echo "selftest: the $$defect defect was not caught (exit $$status)"; exit 1; \
	  fi; \
	  grep "^MISS $$defect" $(BUILD)/selftest/$$defect.log; \
	done
	@echo "selftest: every defect caught"

# picture of the placed design
layout-png: $(BUILD)/4_2_dpl.odb
	python3 scripts/layout_png.py $(BUILD)/4_2_dpl.odb $(BUILD)/reports/4_2_dpl.png
