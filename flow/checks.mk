.PHONY: sram-lead sram-lead-selftest

# sram clock lead
# The macros' clock must lead their launching registers by SRAM_LEAD_MIN at
# FF on the routed database and its extracted parasitics. A level that sets
# SRAM_LEAD_LATEST_MAX bounds it on both sides instead: the lead over the
# earliest register by SRAM_LEAD_EARLIEST_MIN, over the latest by the maximum.
SRAM_LEAD_REPORT = $(BUILD)/reports/final_sram_lead.rpt

sram-lead: $(BUILD)/final.odb $(BUILD)/final_ff.spef
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@rm -f $(SRAM_LEAD_REPORT)
	@echo "sram-lead: running, log in $(BUILD)/logs/sram_lead.log"
	@$(OPENROAD) $(SCRIPTS)/sram_lead.tcl > $(BUILD)/logs/sram_lead.log 2>&1; status=$$?; \
	if [ ! -f $(SRAM_LEAD_REPORT) ]; then tail -n 20 $(BUILD)/logs/sram_lead.log; exit 1; fi; \
	cat $(SRAM_LEAD_REPORT); \
	[ $$status -eq 0 ] && tail -n 1 $(SRAM_LEAD_REPORT) | grep -q "^PASS"

# The self-test adds 0.2 pF at the clock pin of u_mrg_0's macro in a copy of
# the FF parasitics, which delays that pin behind its launching registers,
# and passes only when the check fails on that macro's lead.
SRAM_LEAD_SPOIL = u_merge.u_mrg_0.u_macro
SRAM_LEAD_SELFTEST = $(BUILD)/sram_lead_selftest

ifdef SRAM_LEAD_LATEST_MAX
# With both bounds the self-test spoils two copies of the FF parasitics and
# passes only when the check fails on each for its own bound: 0.2 pF at the
# clock pin of u_mrg_0's macro takes its lead over the earliest register
# under the minimum, and 0.2 pF at the clock pin of its latest register, as
# a clean run reports it, takes its lead over the latest above the maximum.
# $(call spoil_spef,INSTANCE,PIN,FROM,TO)
spoil_spef = awk -v inst="$(1)" -v pin=$(2) -v extra=0.2 ' \
  /^\*NAME_MAP/ { names = 1 } \
  /^\*(PORTS|D_NET)/ { names = 0 } \
  names && NF == 2 { name = $$2; gsub(/\\/, "", name); if (name == inst) node = $$1 ":" pin } \
  node != "" && NF == 3 && $$1 ~ /^[0-9]+$$/ && $$2 == node { $$3 += extra; spoiled++ } \
  { print } \
  END { exit spoiled != 1 }' $(3) > $(4)

sram-lead-selftest: $(BUILD)/final.odb $(BUILD)/final_ff.spef
	@rm -rf $(SRAM_LEAD_SELFTEST) && mkdir -p $(SRAM_LEAD_SELFTEST)/clean $(SRAM_LEAD_SELFTEST)/early $(SRAM_LEAD_SELFTEST)/late
	@for run in clean early late; do ln -s $(abspath $(BUILD)/final.odb) $(SRAM_LEAD_SELFTEST)/$$run/final.odb; done
	@ln -s $(abspath $(BUILD)/final_ff.spef) $(SRAM_LEAD_SELFTEST)/clean/final_ff.spef
	@BUILD=$(SRAM_LEAD_SELFTEST)/clean $(OPENROAD) $(SCRIPTS)/sram_lead.tcl > $(SRAM_LEAD_SELFTEST)/clean/run.log 2>&1; \
	register=$$(awk '$$1 == "$(SRAM_LEAD_SPOIL)" { print $$6 }' $(SRAM_LEAD_SELFTEST)/clean/run.log); \
	if [ -z "$$register" ] || [ "$$register" = "-" ]; then \
	  echo "selftest: no latest register of $(SRAM_LEAD_SPOIL) in the clean run"; exit 1; \
	fi; \
	$(call spoil_spef,$(SRAM_LEAD_SPOIL),$(MACRO_CLOCK_PIN),$(BUILD)/final_ff.spef,$(SRAM_LEAD_SELFTEST)/early/final_ff.spef) \
	  || { echo "selftest: cannot add the load at $(SRAM_LEAD_SPOIL)/$(MACRO_CLOCK_PIN)"; exit 1; }; \
	$(call spoil_spef,$${register%/*},$${register##*/},$(BUILD)/final_ff.spef,$(SRAM_LEAD_SELFTEST)/late/final_ff.spef) \
	  || { echo "selftest: cannot add the load at $$register"; exit 1; }; \
	for run in early late; do \
	  case $$run in \
	    early) reason="^FAIL $(SRAM_LEAD_SPOIL): lead_earliest .* under" ;; \
	    late) reason="^FAIL $(SRAM_LEAD_SPOIL): lead_latest .* over" ;; \
	  esac; \
	  BUILD=$(SRAM_LEAD_SELFTEST)/$$run $(OPENROAD) $(SCRIPTS)/sram_lead.tcl > $(SRAM_LEAD_SELFTEST)/$$run/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$$reason" $(SRAM_LEAD_SELFTEST)/$$run/run.log; then \
	    echo "selftest: the $$run spoil at $(SRAM_LEAD_SPOIL) was not caught (exit $$status)"; exit 1; \
	  fi; \
	  grep -e "^$(SRAM_LEAD_SPOIL) " -e "^FAIL" $(SRAM_LEAD_SELFTEST)/$$run/run.log; \
	done
	@echo "selftest: both bounds caught at $(SRAM_LEAD_SPOIL)"
else
sram-lead-selftest: $(BUILD)/final.odb $(BUILD)/final_ff.spef
	@rm -rf $(SRAM_LEAD_SELFTEST) && mkdir -p $(SRAM_LEAD_SELFTEST)
	@ln -s $(abspath $(BUILD)/final.odb) $(SRAM_LEAD_SELFTEST)/final.odb
	@awk -v inst=$(SRAM_LEAD_SPOIL) -v pin=$(MACRO_CLOCK_PIN) -v extra=0.2 ' \
	  /^\*NAME_MAP/ { names = 1 } \
	  /^\*(PORTS|D_NET)/ { names = 0 } \
	  names && NF == 2 { name = $$2; gsub(/\\/, "", name); if (name == inst) node = $$1 ":" pin } \
	  node != "" && NF == 3 && $$1 ~ /^[0-9]+$$/ && $$2 == node { $$3 += extra; spoiled++ } \
	  { print } \
	  END { exit spoiled != 1 }' $(BUILD)/final_ff.spef > $(SRAM_LEAD_SELFTEST)/final_ff.spef \
	  || { echo "selftest: cannot add the load at $(SRAM_LEAD_SPOIL)/$(MACRO_CLOCK_PIN)"; exit 1; }
	@BUILD=$(SRAM_LEAD_SELFTEST) $(OPENROAD) $(SCRIPTS)/sram_lead.tcl > $(SRAM_LEAD_SELFTEST)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL $(SRAM_LEAD_SPOIL): lead_latest" $(SRAM_LEAD_SELFTEST)/run.log; then \
	  echo "selftest: the late clock at $(SRAM_LEAD_SPOIL) was not caught (exit $$status)"; exit 1; \
	fi; \
	grep -e "^$(SRAM_LEAD_SPOIL) " -e "^FAIL" $(SRAM_LEAD_SELFTEST)/run.log
	@echo "selftest: the late clock at $(SRAM_LEAD_SPOIL) was caught"
endif

# chain ends
# A level that sets SCAN_END_REACH holds each chain's end near its scan_out
# pin, and its floorplan self-test also moves the end of chain 0 to the east
# side of a copy of the placed database, passing only when the check fails
# on it.
ifdef SCAN_END_REACH
.PHONY: check-floorplan-chain-selftest

check-floorplan-selftest: check-floorplan-chain-selftest

check-floorplan-chain-selftest: $(BUILD)/2_floorplan.odb $(BUILD)/4_2_dpl.odb
	@mkdir -p $(BUILD)/selftest
	@$(CHECK_FLOORPLAN) --spoil chain --placed $(BUILD)/4_2_dpl.odb --output $(BUILD)/selftest/chain.odb \
	  > $(BUILD)/selftest/chain.spoil.log 2>&1 || { echo "selftest: cannot spoil chain"; exit 1; }
	@$(CHECK_FLOORPLAN) --floorplan $(BUILD)/2_floorplan.odb --placed $(BUILD)/selftest/chain.odb \
	  > $(BUILD)/selftest/chain.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^MISS chain" $(BUILD)/selftest/chain.log; then \
	  echo "selftest: the chain defect was not caught (exit $$status)"; exit 1; \
	fi; \
	grep "^MISS chain" $(BUILD)/selftest/chain.log
endif

# enable paths
# The final report reads the list of registers loaded under a stall. Two more
# self-tests run with the one in the finish stage. The first limits the data
# pin of u_issue.current_valid_reg, which has no clock gate, to 10 ps in a
# copy of the functional constraints, and passes only when the verdict fails
# on the registers loaded under a stall. The second holds scan_en high in a
# copy of the shift constraints, so that no clock edge passes the gates, and
# passes only when the verdict counts the untimed registers behind them.
.PHONY: timing-final-stall-selftest timing-final-shift-selftest

$(BUILD)/reports/final_timing_ss.rpt: $(STALL_REGISTERS)

timing-final-selftest: timing-final-stall-selftest timing-final-shift-selftest

TIMING_SELFTEST = $(BUILD)/timing_selftest
STALL_SPOIL = u_issue.current_valid_reg/D

timing-final-stall-selftest: $(BUILD)/final.odb $(BUILD)/final_ss.spef $(STALL_REGISTERS)
	@mkdir -p $(TIMING_SELFTEST)/stall/reports
	@grep -q "^$(subst /D,,$(STALL_SPOIL))$$" $(STALL_REGISTERS) \
	  || { echo "selftest: $(STALL_SPOIL) is not in $(STALL_REGISTERS)"; exit 1; }
	@{ cat $(FUNC_SDC); echo "set_max_delay 10 -to [get_pins {$(STALL_SPOIL)}]"; } > $(TIMING_SELFTEST)/stall/func.sdc
	@TIMING_MODE=func TIMING_ODB=$(BUILD)/final.odb TIMING_SPEF=$(BUILD)/final FUNC_SDC=$(TIMING_SELFTEST)/stall/func.sdc \
	  BUILD=$(TIMING_SELFTEST)/stall $(OPENROAD) $(SCRIPTS)/report_timing.tcl > $(TIMING_SELFTEST)/stall/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "FLW-0041.*registers loaded under a stall ss max: 1 failing" $(TIMING_SELFTEST)/stall/run.log; then \
	  echo "selftest: the 10 ps limit at $(STALL_SPOIL) was not caught (exit $$status)"; exit 1; \
	fi; \
	grep "FLW-0041" $(TIMING_SELFTEST)/stall/run.log | cut -c1-200
	@echo "selftest: the 10 ps limit at $(STALL_SPOIL) was caught"

timing-final-shift-selftest: $(BUILD)/final.odb $(BUILD)/final_ss.spef $(STALL_REGISTERS)
	@mkdir -p $(TIMING_SELFTEST)/shift/reports
	@{ cat $(SHIFT_SDC); echo "set_case_analysis 1 [get_ports scan_en]"; } > $(TIMING_SELFTEST)/shift/shift.sdc
	@TIMING_MODE=shift TIMING_ODB=$(BUILD)/final.odb TIMING_SPEF=$(BUILD)/final SHIFT_SDC=$(TIMING_SELFTEST)/shift/shift.sdc \
	  BUILD=$(TIMING_SELFTEST)/shift $(OPENROAD) $(SCRIPTS)/report_timing.tcl > $(TIMING_SELFTEST)/shift/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "FLW-0041.*registers behind clock gates ss max: [0-9]* failing, [1-9][0-9]* untimed" $(TIMING_SELFTEST)/shift/run.log; then \
	  echo "selftest: the untimed registers behind the gates were not caught (exit $$status)"; exit 1; \
	fi; \
	grep "FLW-0041" $(TIMING_SELFTEST)/shift/run.log | cut -c1-200
	@echo "selftest: the untimed registers behind the gates were caught in the shift mode"
