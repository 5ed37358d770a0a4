export DESIGN_NAME  = penghu_agg
export NUM_THREADS ?= 4

# platform
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
export LEF_DIR      = $(PLATFORM_DIR)/lef

# clock and constraints
# the period is in ps, the time unit of the kit's Liberty. the flow reads its
# own copy of the functional constraints with scan_en left free, so placement
# and repair also see the shift paths.
export CLOCK_PORT   = clk
export CLOCK_PERIOD = 1000
export FUNC_SDC     = constraints/func.sdc
export SHIFT_SDC    = constraints/shift.sdc
export SDC_FILE     = constraints/flow.sdc

# threshold voltages
# the first flavour gives the flops, ties and buffers of synthesis.
export VT_TAGS    = L R SL
export PRIMARY_VT = $(firstword $(VT_TAGS))

# liberty by corner
standard_cells = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# the macro has a typical view only, and it stands in every corner.
export MACRO_NAME        = fakeram_256x128
export MACRO_LIB_FILES   = $(LIB_DIR)/$(MACRO_NAME).lib
export SLOW_LIB_FILES    = $(strip $(call standard_cells,SS) $(MACRO_LIB_FILES))
export TYPICAL_LIB_FILES = $(strip $(call standard_cells,TT) $(MACRO_LIB_FILES))
export FAST_LIB_FILES    = $(strip $(call standard_cells,FF) $(MACRO_LIB_FILES))
export LIB_FILES         = $(SLOW_LIB_FILES)
export DFF_LIB_FILE      = $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)VT_SS_nldm_220123.lib

# physical views
export TECH_LEF   = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS    = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(LEF_DIR)/$(MACRO_NAME).lef
export GDS_FILES  = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# cell choice
# DFFHQx4 is barred because it has no scan twin, so every flop maps to DFFHQNx1.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export TIEHI_CELL     = TIEHIx1_ASAP7_75t_$(PRIMARY_VT)
export TIELO_CELL     = TIELOx1_ASAP7_75t_$(PRIMARY_VT)
export BUFFER_CELL    = BUFx2_ASAP7_75t_$(PRIMARY_VT)
