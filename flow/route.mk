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

# finish
# Fill is plain filler only, because decap placed after routing can break
# spacing to the wires.
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules
export LAYER_MAP  = $(PLATFORM_DIR)/KLayout/asap7.lyt

# The fakeram macros ship without layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = $(MACRO_NAME)
PYTHON_EXE ?= python3

# engineering change
# ECO_EDITS can name a Tcl file of netlist edits. Left empty, the round only
# repairs timing on the sign-off parasitics.
export ECO_SPEF_DIR ?= build/signoff/$(DESIGN_NAME)/parasitics
export ECO_EDITS    ?=

ROUTE_INPUTS = flow/route.mk flow/config.mk flow/floorplan.cfg $(SDC_FILE) $(FUNC_SDC)

.PHONY: cts route finish gds views eco

cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_2_drt.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/$(DESIGN_NAME).lef $(BUILD)/$(DESIGN_NAME)_ss.lib $(BUILD)/$(DESIGN_NAME)_ff.lib
eco: $(BUILD)/eco.odb

# clock tree, sram branch and repair
$(eval $(call stage,cts,$(BUILD)/5_cts.odb,$(SCRIPTS)/cts.tcl $(ROUTE_INPUTS) $(BUILD)/4_2_dpl.odb,$(OPENROAD) $(SCRIPTS)/cts.tcl))

# global route and repair on its parasitics
$(eval $(call stage,route_global,$(BUILD)/6_1_grt.odb,$(SCRIPTS)/route_global.tcl $(ROUTE_INPUTS) $(BUILD)/5_cts.odb,$(OPENROAD) $(SCRIPTS)/route_global.tcl))

# detailed route
$(eval $(call stage,route_detail,$(BUILD)/6_2_drt.odb,$(SCRIPTS)/route_detail.tcl $(ROUTE_INPUTS) $(BUILD)/6_1_grt.odb,$(OPENROAD) $(SCRIPTS)/route_detail.tcl))

# fill, netlist, parasitics and constraints
$(eval $(call stage,finish,$(BUILD)/final.odb,$(SCRIPTS)/finish.tcl $(ROUTE_INPUTS) $(BUILD)/6_2_drt.odb,$(OPENROAD) $(SCRIPTS)/finish.tcl))

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.sdc $(BUILD)/final_ss.spef $(BUILD)/final_ff.spef: $(BUILD)/final.odb

# stream out
$(eval $(call stage,gds,$(BUILD)/final.gds,$(SCRIPTS)/gds.py $(ROUTE_INPUTS) $(BUILD)/final.def,$(PYTHON_EXE) $(SCRIPTS)/gds.py))

# abstract and timing views, one corner a session
$(eval $(call stage,views_ss,$(BUILD)/$(DESIGN_NAME)_ss.lib,$(SCRIPTS)/views.tcl $(ROUTE_INPUTS) $(BUILD)/final.odb,VIEW_CORNER=ss $(OPENROAD) $(SCRIPTS)/views.tcl))
$(eval $(call stage,views_ff,$(BUILD)/$(DESIGN_NAME)_ff.lib,$(SCRIPTS)/views.tcl $(ROUTE_INPUTS) $(BUILD)/final.odb,VIEW_CORNER=ff $(OPENROAD) $(SCRIPTS)/views.tcl))

$(BUILD)/$(DESIGN_NAME).lef: $(BUILD)/$(DESIGN_NAME)_ss.lib

# engineering change on the routed block
$(eval $(call stage,eco,$(BUILD)/eco.odb,$(SCRIPTS)/eco.tcl $(ROUTE_INPUTS) $(BUILD)/final.odb,$(OPENROAD) $(SCRIPTS)/eco.tcl))
