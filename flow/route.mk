# clock tree
export MACRO_CLOCK_PIN       = clk
export CTS_WIRE_LAYER        = M5
export CTS_ROOT_BUFFER       = BUFx12_ASAP7_75t_$(PRIMARY_VT)
export CTS_BUFFERS           = $(foreach size,4 8 12,BUFx$(size)_ASAP7_75t_$(PRIMARY_VT))
export CTS_MAX_DELAY_BUFFERS = 8
export SRAM_CLOCK_BUFFER     = BUFx8_ASAP7_75t_$(PRIMARY_VT)
export SRAM_LEAD             = 50
export SRAM_LEAD_MIN         = 40
export PORT_SKEW_SHARE       = 0.05
export CLOCK_SLEW_LIMIT      = 60

# repair
# Repair buffers on wires to the macro pins can land in the pin channels,
# which have no rows. Legalization may move them a macro's height (um).
export HOLD_MARGIN          = 10
export SETUP_WNS_LIMIT      = -150
export DPL_MAX_DISPLACEMENT = 100 100

# routing
export ROUTE_LAYERS         = M1-M7
export CLOCK_ROUTE_LAYERS   = M4-M7
export LAYER_ADJUSTMENTS    = M1 0.5 M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1
export DETAILED_ROUTE_ITERS = 64

ROUTE_INPUTS = $(SCRIPTS)/port_buffers.tcl flow/route.mk flow/config.mk flow/floorplan.cfg $(SDC_FILE) $(FUNC_SDC)

.PHONY: cts route

cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_2_drt.odb

# clock tree, sram branch and repair
$(eval $(call stage,cts,$(BUILD)/5_cts.odb,$(SCRIPTS)/cts.tcl $(ROUTE_INPUTS) $(BUILD)/4_2_dpl.odb,$(OPENROAD) $(SCRIPTS)/cts.tcl))

# global route and repair on its parasitics
$(eval $(call stage,route_global,$(BUILD)/6_1_grt.odb,$(SCRIPTS)/route_global.tcl $(ROUTE_INPUTS) $(BUILD)/5_cts.odb,$(OPENROAD) $(SCRIPTS)/route_global.tcl))

# detailed route
$(eval $(call stage,route_detail,$(BUILD)/6_2_drt.odb,$(SCRIPTS)/route_detail.tcl $(ROUTE_INPUTS) $(BUILD)/6_1_grt.odb,$(OPENROAD) $(SCRIPTS)/route_detail.tcl))
