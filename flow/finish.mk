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
# repairs slew and timing on the routed parasitics.
export ECO_EDITS ?=
export ECO_SETUP_MARGIN = 5
export ECO_SLEW_MARGIN  = 10
export ECO_HOLD_MARGIN  = 10
# The round's router is given every signal net again, from its guides,
# in place of only the nets whose pins changed: an incremental route
# stopped on a pin without access point (DRT-1231) in every session of
# run 09's and run 12's rounds, and a stopped session took as long as a
# whole route (flow/scripts/eco_route.tcl).
export ECO_ROUTE_ALL    = 1

# A level that sets SRAM_TRIM_CELLS has each ECO round swap the cells of
# each SRAM clock branch whose lead misses a bound or whose middle stands
# more than this far off SRAM_LEAD_MIDDLE on the routed parasitics (ps), and
# the finish stage swap a branch that still misses a bound to other
# threshold flavours of its cells.
export SRAM_TRIM_SLACK = 5

# An output's last cell stands at most this far from its pin (um, along x
# and y), so that the timing views hold against any load.
export PORT_BUFFER_REACH = 15

FINISH_INPUTS = flow/finish.mk flow/route.mk flow/config.mk flow/floorplan.cfg $(SDC_FILE) $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: eco finish gds views timing-final timing-final-selftest

eco: $(BUILD)/6_4_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/$(DESIGN_NAME).lef $(BUILD)/$(DESIGN_NAME)_ss.lib $(BUILD)/$(DESIGN_NAME)_ff.lib
timing-final: $(BUILD)/reports/final_timing_ss.rpt

# routed parasitics and engineering change
# Two rounds, each on parasitics extracted from the database it starts from.
# The router redraws every net whose pins the first round changed, which
# moves the slack of paths that round never touched. The second round
# repairs those and routes only if it changed something.
ECO_INPUTS = $(SCRIPTS)/eco.tcl $(SCRIPTS)/sram_trim.tcl $(SCRIPTS)/clock_arrivals.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_round.sh $(SCRIPTS)/port_buffers.tcl $(SCRIPTS)/extract.tcl $(FINISH_INPUTS)
EXTRACT    = $(SCRIPTS)/extract_routed.tcl $(SCRIPTS)/extract.tcl $(FINISH_INPUTS)

$(eval $(call stage,extract_routed,$(BUILD)/6_2_drt_ss.spef,$(EXTRACT) $(BUILD)/6_2_drt.odb,EXTRACT_FROM=6_2_drt $(OPENROAD) $(SCRIPTS)/extract_routed.tcl))
$(BUILD)/6_2_drt_ff.spef: $(BUILD)/6_2_drt_ss.spef

$(eval $(call stage,eco,$(BUILD)/6_3_eco.odb,$(ECO_INPUTS) $(ECO_EDITS) $(BUILD)/6_2_drt.odb $(BUILD)/6_2_drt_ss.spef $(BUILD)/6_2_drt_ff.spef,ECO_FROM=6_2_drt ECO_TO=6_3_eco bash $(SCRIPTS)/eco_round.sh $(OPENROAD)))

$(eval $(call stage,extract_eco,$(BUILD)/6_3_eco_ss.spef,$(EXTRACT) $(BUILD)/6_3_eco.odb,EXTRACT_FROM=6_3_eco $(OPENROAD) $(SCRIPTS)/extract_routed.tcl))
$(BUILD)/6_3_eco_ff.spef: $(BUILD)/6_3_eco_ss.spef

$(eval $(call stage,eco_final,$(BUILD)/6_4_eco.odb,$(ECO_INPUTS) $(BUILD)/6_3_eco.odb $(BUILD)/6_3_eco_ss.spef $(BUILD)/6_3_eco_ff.spef,ECO_FROM=6_3_eco ECO_TO=6_4_eco ECO_EDITS= bash $(SCRIPTS)/eco_round.sh $(OPENROAD)))

# parasitics after the last route, for the SRAM branch flavours that the
# finish stage chooses in a level that trims the SRAM branches
ifneq ($(SRAM_TRIM_CELLS),)
$(eval $(call stage,extract_final,$(BUILD)/6_4_eco_ss.spef,$(EXTRACT) $(BUILD)/6_4_eco.odb,EXTRACT_FROM=6_4_eco $(OPENROAD) $(SCRIPTS)/extract_routed.tcl))
$(BUILD)/6_4_eco_ff.spef: $(BUILD)/6_4_eco_ss.spef
FINISH_TRIM = $(SCRIPTS)/sram_trim.tcl $(SCRIPTS)/clock_arrivals.tcl $(BUILD)/6_4_eco_ss.spef $(BUILD)/6_4_eco_ff.spef
endif

# fill, netlist, parasitics and constraints
$(eval $(call stage,finish,$(BUILD)/final.odb,$(SCRIPTS)/finish.tcl $(SCRIPTS)/port_names.tcl $(SCRIPTS)/extract.tcl $(FINISH_INPUTS) $(FINISH_TRIM) $(BUILD)/6_4_eco.odb,$(OPENROAD) $(SCRIPTS)/finish.tcl))

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.sdc $(BUILD)/final_ss.spef $(BUILD)/final_ff.spef: $(BUILD)/final.odb

# stream out
$(eval $(call stage,gds,$(BUILD)/final.gds,$(SCRIPTS)/gds.py $(FINISH_INPUTS) $(BUILD)/final.def,$(PYTHON_EXE) $(SCRIPTS)/gds.py))

# abstract and timing views, one corner a session
$(eval $(call stage,views_ss,$(BUILD)/$(DESIGN_NAME)_ss.lib,$(SCRIPTS)/views.tcl $(FINISH_INPUTS) $(BUILD)/final.odb,VIEW_CORNER=ss $(OPENROAD) $(SCRIPTS)/views.tcl))
$(eval $(call stage,views_ff,$(BUILD)/$(DESIGN_NAME)_ff.lib,$(SCRIPTS)/views.tcl $(FINISH_INPUTS) $(BUILD)/final.odb,VIEW_CORNER=ff $(OPENROAD) $(SCRIPTS)/views.tcl))

$(BUILD)/$(DESIGN_NAME).lef: $(BUILD)/$(DESIGN_NAME)_ss.lib

# routed timing and enable paths by mode
$(eval $(call stage,timing_final,$(BUILD)/reports/final_timing_ss.rpt,$(SCRIPTS)/report_timing.tcl $(FINISH_INPUTS) $(BUILD)/final.odb $(BUILD)/final_ss.spef,export TIMING_ODB=$(BUILD)/final.odb TIMING_SPEF=$(BUILD)/final; $(TIMING_REPORT)))

# The self-test times the routed database against a 400 ps clock, on which
# the enable paths must fail. It replaces the level's period in a copy of
# the functional SDC.
timing-final-selftest: $(BUILD)/final.odb $(BUILD)/final_ss.spef
	@mkdir -p $(BUILD)/timing_selftest/reports
	@sed 's/-period $(subst .,\.,$(CLOCK_PERIOD)) /-period 400 /' $(FUNC_SDC) > $(BUILD)/timing_selftest/func_400.sdc
	@grep -q -- "-period 400 " $(BUILD)/timing_selftest/func_400.sdc || { echo "selftest: cannot shorten the period"; exit 1; }
	@TIMING_MODE=func TIMING_ODB=$(BUILD)/final.odb TIMING_SPEF=$(BUILD)/final FUNC_SDC=$(BUILD)/timing_selftest/func_400.sdc \
	  BUILD=$(BUILD)/timing_selftest $(OPENROAD) $(SCRIPTS)/report_timing.tcl > $(BUILD)/timing_selftest/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "FLW-0041" $(BUILD)/timing_selftest/run.log; then \
	  echo "selftest: the short clock was not caught (exit $$status)"; exit 1; \
	fi; \
	grep "FLW-0041" $(BUILD)/timing_selftest/run.log | cut -c1-200
	@echo "selftest: enable paths at 400 ps were caught"
