# hand-off views
# The views are copied under the design's name for the chip. The comparison
# times the final database again at both corners, which takes about six
# minutes on three threads.
HANDOFF       = $(BUILD)/handoff
COMPARE_VIEWS = openroad -no_init -no_splash -threads $(NUM_THREADS) -python scripts/compare_views.py
COMPARE_ARGS  = --odb $(BUILD)/final.odb --spef $(BUILD)/final --threads $(NUM_THREADS)

HANDOFF_FILES = $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME)_ss.lib $(DESIGN_NAME)_ff.lib \
                $(DESIGN_NAME).v $(DESIGN_NAME)_ss.spef $(DESIGN_NAME)_ff.spef \
                $(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_shift.sdc

.PHONY: handoff handoff-selftest

handoff: $(BUILD)/final.gds $(BUILD)/$(DESIGN_NAME).lef $(BUILD)/$(DESIGN_NAME)_ss.lib $(BUILD)/$(DESIGN_NAME)_ff.lib \
         $(BUILD)/final.v $(BUILD)/final_ss.spef $(BUILD)/final_ff.spef $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/final.odb
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(BUILD)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).lef
	cp $(BUILD)/$(DESIGN_NAME)_ss.lib $(HANDOFF)/$(DESIGN_NAME)_ss.lib
	cp $(BUILD)/$(DESIGN_NAME)_ff.lib $(HANDOFF)/$(DESIGN_NAME)_ff.lib
	cp $(BUILD)/final.v $(HANDOFF)/$(DESIGN_NAME).v
	cp $(BUILD)/final_ss.spef $(HANDOFF)/$(DESIGN_NAME)_ss.spef
	cp $(BUILD)/final_ff.spef $(HANDOFF)/$(DESIGN_NAME)_ff.spef
	cp $(FUNC_SDC) $(HANDOFF)/$(DESIGN_NAME)_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF)/$(DESIGN_NAME)_shift.sdc
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > manifest.sha256
	@echo "handoff: comparing the views with the block, report in $(HANDOFF)/compare.rpt"
	@$(COMPARE_VIEWS) --views $(HANDOFF) --work $(BUILD)/compare_views $(COMPARE_ARGS) \
	  > $(HANDOFF)/compare.rpt 2>&1; \
	status=$$?; \
	grep -e "^FAIL" -e "^compare views:" $(HANDOFF)/compare.rpt | head -n 20; \
	exit $$status

# The self-test spoils two copies of the views, the slow Liberty with the
# clock-to-output rise of out_valid scaled by 1.1 and the LEF with in_valid
# moved north, and passes only when the comparison fails on each for that
# reason. Each copy is compared on the part it spoils.
handoff-selftest: $(BUILD)/final.odb $(BUILD)/final_ss.spef
	@test -f $(HANDOFF)/manifest.sha256 || { echo "selftest: no views in $(HANDOFF), make handoff first"; exit 1; }
	@rm -rf $(BUILD)/handoff_selftest && mkdir -p $(BUILD)/handoff_selftest
	@for defect in liberty lef; do \
	  case $$defect in \
	    liberty) reason="^FAIL timing ss clock-to-output out_valid rise: "; part="--checks timing --corners ss" ;; \
	    lef) reason="^FAIL abstract pin in_valid: "; part="--checks abstract" ;; \
	  esac; \
	  $(COMPARE_VIEWS) --spoil $$defect --views $(HANDOFF) --output $(BUILD)/handoff_selftest/$$defect \
	    > $(BUILD)/handoff_selftest/$$defect.spoil.log 2>&1 \
	    || { echo "selftest: cannot spoil the $$defect view"; exit 1; }; \
	  grep "^wrote" $(BUILD)/handoff_selftest/$$defect.spoil.log; \
	  $(COMPARE_VIEWS) --views $(BUILD)/handoff_selftest/$$defect --work $(BUILD)/handoff_selftest/$$defect.work \
	    $(COMPARE_ARGS) $$part > $(BUILD)/handoff_selftest/$$defect.rpt 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$$reason" $(BUILD)/handoff_selftest/$$defect.rpt; then \
	    echo "selftest: the spoiled $$defect view was not caught (exit $$status)"; exit 1; \
	  fi; \
	  grep "^FAIL" $(BUILD)/handoff_selftest/$$defect.rpt; \
	done
	@echo "selftest: both spoiled views caught"
