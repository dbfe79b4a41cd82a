# Hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES := func func_arr_off scan_shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ccu/ccu_$(mode).sdc)
HANDOFF := cd $(PROJECT) && python3 scripts/handoff.py

.PHONY: handoff handoff-collect handoff-check handoff-check-test

# Build both levels, then collect
# The top reads the slice views through its stamps, not as prerequisites,
# so the levels are made one after the other. Make handoff-collect alone to
# hand off builds as they stand.
handoff:
	$(MAKE) --no-print-directory -C $(PROJECT) slice-views
	$(MAKE) --no-print-directory -C $(PROJECT) top-final
	$(MAKE) --no-print-directory -C $(PROJECT) handoff-collect

# Constraints of each mode on the final top
$(HANDOFF_DIR)/stamps/sdc: FORCE
	@$(STAMP) $@ $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(SLICE_LIB_SS) $(SLICE_LIB_FF) \
	  $(TOP_SDCS) $(TOP_FLOW)/func_mode.sdc $(TOP_TCL) $(TOP_FLOW)/reports.tcl \
	  $(PROJECT)/flow/common/reports.tcl $(PROJECT)/scripts/handoff_sdc.tcl

$(HANDOFF_DIR)/ccu/ccu_%.sdc: $(HANDOFF_DIR)/stamps/sdc
	mkdir -p $(@D)
	cd $(PROJECT) && $(TOP_ENV) BUILD_DIR=$(HANDOFF_DIR) THREADS=2 HANDOFF_MODE=$* \
	  HANDOFF_TOP_DB=$(TOP_BUILD)/6_final.odb HANDOFF_TOP_SPEF=$(TOP_BUILD)/6_final.spef \
	  HANDOFF_SDC=$@ $(PROJECT)/scripts/run_stage handoff_sdc_$* $(PROJECT)/scripts/handoff_sdc.tcl

# Copy the views, then check the copies
handoff-collect: $(HANDOFF_SDCS)
	$(HANDOFF) collect --slice-build $(SB) --top-build $(TOP_BUILD) --project $(PROJECT) \
	  --rules $(PLATFORM_DIR)/rcx_patterns.rules --modes "$(HANDOFF_MODES)" --out $(HANDOFF_DIR)
	$(HANDOFF) check --modes "$(HANDOFF_MODES)" --out $(HANDOFF_DIR)

handoff-check:
	$(HANDOFF) check --modes "$(HANDOFF_MODES)" --out $(HANDOFF_DIR)

# The check must fail on a missing view, an empty one and a cut manifest line
handoff-check-test:
	$(PROJECT)/tests/cases/handoff_missing_view.sh $(PLATFORM_DIR)/rcx_patterns.rules
