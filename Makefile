LEVEL ?= penghu_agg
BUILD ?= build/$(LEVEL)
export BUILD

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must point at the OpenROAD flow scripts, which hold platforms/asap7)
endif
ifeq ($(strip $(BUILD)),)
$(error BUILD must name a folder)
endif
ifeq ($(wildcard signoff/$(LEVEL).toml),)
$(error LEVEL names no sign-off level: signoff/$(LEVEL).toml is missing)
endif

include flow/config.mk

# level
# Release 1.0 (penghu_agg) is built from flow/config.mk alone. Another level
# adds flow/levels/LEVEL.mk and designs/LEVEL.json, which every stage of that
# level reads as inputs.
LEVEL_FILE     := $(wildcard flow/levels/$(LEVEL).mk)
DESIGN_JSON    := $(if $(LEVEL_FILE),designs/$(LEVEL).json,design.json)
LEVEL_SETTINGS := $(if $(LEVEL_FILE),$(LEVEL_FILE) $(DESIGN_JSON))
ifneq ($(LEVEL_FILE),)
include $(LEVEL_FILE)
endif

RTL_FILES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(DESIGN_JSON))
export RTL_FILES RTL_DEFINES DESIGN_JSON

SCRIPTS  = flow/scripts
YOSYS    = yosys
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place timing bench ci signoff clean FORCE

all: place

# stages
# $(call stage,NAME,CHECKPOINT,INPUTS,COMMAND). the stamp holds the sha256 of
# the inputs and is rewritten only when that changes, so a stage runs again
# when an input's content changed, not its date. the level's settings count
# for every stage, and so do command-line settings other than LEVEL, BUILD,
# NUM_THREADS and RECORD.
define stage
$(BUILD)/stamps/$(1).sha256: $(3) $(LEVEL_SETTINGS) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3) $(LEVEL_SETTINGS); echo '$(filter-out LEVEL=% BUILD=% NUM_THREADS=% RECORD=%,$(MAKEOVERRIDES))'; } | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2): $(BUILD)/stamps/$(1).sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): running, log in $(BUILD)/logs/$(1).log"
	@$(4) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 20 $(BUILD)/logs/$(1).log; exit 1; }
endef

FLOW_INPUTS = flow/config.mk $(SDC_FILE) $(FUNC_SDC)

# synthesis
$(eval $(call stage,synth,$(BUILD)/1_synth.v,$(SCRIPTS)/synth.tcl flow/config.mk $(RTL_FILES),$(YOSYS) -c $(SCRIPTS)/synth.tcl))

synth: $(BUILD)/1_synth.v

# floorplan, power grid and placement
include flow/place.mk

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_2_dpl.odb timing

# registers loaded under a stall, by fan-out in the rtl
STALL_REGISTERS = $(BUILD)/reports/stall_registers.txt
export STALL_REGISTERS
$(eval $(call stage,stall_registers,$(STALL_REGISTERS),$(SCRIPTS)/stall_registers.py $(RTL_FILES) $(DESIGN_JSON),$(YOSYS) -q -y $(SCRIPTS)/stall_registers.py))

# placed timing
TIMING_REPORT = { TIMING_MODE=func $(OPENROAD) $(SCRIPTS)/report_timing.tcl && TIMING_MODE=shift $(OPENROAD) $(SCRIPTS)/report_timing.tcl; }
$(eval $(call stage,timing,$(BUILD)/reports/4_2_dpl_timing_ss.rpt,$(SCRIPTS)/report_timing.tcl $(FLOW_INPUTS) $(SHIFT_SDC) $(STALL_REGISTERS) $(BUILD)/4_2_dpl.odb,export TIMING_ODB=$(BUILD)/4_2_dpl.odb; $(TIMING_REPORT)))

timing: $(BUILD)/reports/4_2_dpl_timing_ss.rpt

# clock tree, routing and hand-off views
include flow/route.mk
include flow/finish.mk
include flow/checks.mk
include flow/handoff.mk

# the level's settings are read once more, so that they also win over those
# of the stage files above
ifneq ($(LEVEL_FILE),)
include $(LEVEL_FILE)
endif

# checks
bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench --out $(BUILD)/signoff/bench

# continuous integration: both levels side by side, their function checks
# first, then each level's flow through placement, the early sign-off of the
# placed database and the floorplan targets
LEVELS = penghu_agg penghu_agg_1g2

.PHONY: ci-function ci-flow

ci:
	$(MAKE) -j2 --output-sync=recurse $(LEVELS:%=ci-function-%)
	$(MAKE) -j2 --output-sync=recurse $(LEVELS:%=ci-flow-%)

ci-function-%:
	$(MAKE) --no-print-directory LEVEL=$* BUILD=build/$* ci-function

ci-flow-%:
	$(MAKE) --no-print-directory LEVEL=$* BUILD=build/$* ci-flow

ci-function:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(BUILD)/signoff/function

ci-flow:
	$(MAKE) -j1 place
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/4_2_dpl.odb -j $(NUM_THREADS) --out $(BUILD)/signoff/early
	$(MAKE) -j1 check-floorplan check-floorplan-selftest reset-x-sim scan-sim

# full sign-off
# Every result is rebuilt as far as its inputs changed, then the whole
# signoff run and the project's own checks run, each to the end, and the
# summary fails if any of them did. RECORD=--record appends the run's
# figures to runs/signoff.csv.
OWN_CHECKS = check-floorplan check-floorplan-selftest scan-sim scan-sim-selftest \
             reset-x-sim reset-x-sim-selftest timing-final timing-final-selftest \
             sram-lead sram-lead-selftest handoff handoff-selftest
SUMMARY    = $(BUILD)/summary
RECORD    ?=

signoff:
	$(MAKE) gds views
	@rm -rf $(SUMMARY) && mkdir -p $(SUMMARY)
	@echo "signoff: running, log in $(SUMMARY)/signoff.log"
	@signoff run signoff/$(LEVEL).toml -D build=$(BUILD) -j $(NUM_THREADS) --out $(BUILD)/signoff/full \
	  $(RECORD) > $(SUMMARY)/signoff.log 2>&1; echo $$? > $(SUMMARY)/signoff.exit
	@for check in $(OWN_CHECKS); do \
	  echo "$$check: running, log in $(SUMMARY)/$$check.log"; \
	  $(MAKE) --no-print-directory $$check > $(SUMMARY)/$$check.log 2>&1; echo $$? > $(SUMMARY)/$$check.status; \
	done
	@python3 scripts/summary.py $(BUILD)/signoff/full/report.json $(SUMMARY) > $(SUMMARY)/summary.txt; \
	status=$$?; cat $(SUMMARY)/summary.txt; exit $$status

# scan shift and four-state reset simulations
SCAN_SIM = openroad -no_init -no_splash -threads $(NUM_THREADS) -python scripts/scan_shift_sim.py

.PHONY: scan-sim scan-sim-selftest reset-x-sim reset-x-sim-selftest

scan-sim: $(BUILD)/4_2_dpl.odb
	$(SCAN_SIM) --odb $(BUILD)/4_2_dpl.odb --work $(BUILD)/scan_sim --threads $(NUM_THREADS)

# The self-test spoils two copies of the placed database, one with the scan
# inputs of two flops in chains 0 and 1 swapped and one with a clock gate's
# test enable on its functional enable. It passes only when the simulation
# fails on each for that reason.
scan-sim-selftest: $(BUILD)/4_2_dpl.odb
	@mkdir -p $(BUILD)/scan_sim_selftest
	@for defect in swap gate; do \
	  case $$defect in \
	    swap) reason="^FAIL chain 0 stream: scan_out\[0\] follows" ;; \
	    gate) reason="^FAIL gate .*: passed [0-9]* of" ;; \
	  esac; \
	  $(SCAN_SIM) --odb $(BUILD)/4_2_dpl.odb --spoil $$defect --output $(BUILD)/scan_sim_selftest/$$defect.odb \
	    > $(BUILD)/scan_sim_selftest/$$defect.spoil.log 2>&1 \
	    || { echo "selftest: cannot spoil $$defect"; exit 1; }; \
	  grep "^wrote" $(BUILD)/scan_sim_selftest/$$defect.spoil.log; \
	  $(SCAN_SIM) --odb $(BUILD)/scan_sim_selftest/$$defect.odb --work $(BUILD)/scan_sim_selftest/$$defect \
	    --threads $(NUM_THREADS) > $(BUILD)/scan_sim_selftest/$$defect.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$$reason" $(BUILD)/scan_sim_selftest/$$defect.log; then \
	    echo "selftest: the $$defect defect was not caught (exit $$status)"; exit 1; \
	  fi; \
	  grep "^FAIL" $(BUILD)/scan_sim_selftest/$$defect.log; \
	done
	@echo "selftest: both defects caught"

reset-x-sim:
	scripts/reset_x_sim.sh $(BUILD)/reset_x_sim

# the self-test removes the reset of out_valid in a copy of its RTL file
reset-x-sim-selftest:
	@mkdir -p $(BUILD)/reset_x_sim_selftest
	@scripts/reset_x_sim.sh --spoil $(BUILD)/reset_x_sim_selftest > $(BUILD)/reset_x_sim_selftest/run.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL control" $(BUILD)/reset_x_sim_selftest/run.log; then \
	  echo "selftest: the missing reset was not caught (exit $$status)"; exit 1; \
	fi; \
	grep -e "^cycle" -e "^FAIL" $(BUILD)/reset_x_sim_selftest/run.log
	@echo "selftest: the missing reset of out_valid was caught"

clean:
	rm -rf $(BUILD)
