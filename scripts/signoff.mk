# Sign-off of every level

SIGNOFF_SLICE_RUN ?= build/signoff/ccu_slice
SIGNOFF_TOP_RUN ?= build/signoff/ccu
SIGNOFF_LOGS ?= $(BUILD)/signoff_logs
SIGNOFF_SCRATCH ?= $(BUILD)/signoff_scratch
SLICE_FINAL_DB ?= build/ccu_slice/6_final.odb
SLICE_FINAL_SPEF ?= build/ccu_slice/6_final.spef
TOP_FINAL_DB ?= build/ccu/6_final.odb
TOP_FINAL_SPEF ?= build/ccu/6_final.spef
SLICE_VIEW_DIR ?= build/ccu_slice/views
EARLY_SLICE ?= build/ccu_slice/3_place.odb
EARLY_TOP ?= build/ccu/1_synth.v
EARLY_BUMPS ?= build/ccu/bumps.csv
OPENROAD := openroad -exit -no_init -no_splash -threads 2

.PHONY: signoff targets flat-timing early-power ir-margin \
	targets-fail-test flat-timing-fail-test early-power-fail-test ir-margin-fail-test

TARGETS_ENV = SLICE_DB=$(SLICE_FINAL_DB) TOP_DB=$(TOP_FINAL_DB) SLICE_SPEF=$(SLICE_FINAL_SPEF) \
	TOP_SPEF=$(TOP_FINAL_SPEF) SLICE_VIEWS=$(SLICE_VIEW_DIR) TARGETS_WORK=$(SIGNOFF_SCRATCH)/targets
EARLY_ENV = EARLY_SLICE=$(EARLY_SLICE) EARLY_TOP=$(EARLY_TOP) EARLY_BUMPS=$(EARLY_BUMPS) \
	EARLY_WORK=$(SIGNOFF_SCRATCH)/early_power SIGNOFF_SLICE_RUN=$(SIGNOFF_SLICE_RUN) \
	SIGNOFF_TOP_RUN=$(SIGNOFF_TOP_RUN)

# Layout targets
targets:
	cd $(PROJECT) && $(TARGETS_ENV) $(OPENROAD) scripts/check_targets.tcl

# Flat timing across the hierarchy
flat-timing:
	cd $(PROJECT) && SLICE_RUN=$(SIGNOFF_SLICE_RUN) TOP_RUN=$(SIGNOFF_TOP_RUN) sta -no_splash -exit scripts/flat_timing.tcl

# Early power, compared with the routed figures
early-power:
	cd $(PROJECT) && $(EARLY_ENV) python3 scripts/early_power.py

# Static drop at 1.25 times peak power
ir-margin:
	cd $(PROJECT) && SLICE_RUN=$(SIGNOFF_SLICE_RUN) TOP_RUN=$(SIGNOFF_TOP_RUN) python3 scripts/ir_margin.py

# Each check must fail on its bad input
targets-fail-test:
	cd $(PROJECT) && $(TARGETS_ENV) tests/cases/check_targets_swapped_pins.sh $(SLICE_FINAL_DB)

flat-timing-fail-test:
	$(PROJECT)/tests/cases/flat_timing_tight_clock.sh $(SIGNOFF_SLICE_RUN) $(SIGNOFF_TOP_RUN)

early-power-fail-test:
	cd $(PROJECT) && $(EARLY_ENV) tests/cases/early_power_routed_high.sh

ir-margin-fail-test:
	$(PROJECT)/tests/cases/ir_margin_over.sh

# Power intent against the final top netlist
# The clamps and buffers are told apart by their Liberty functions, so every
# threshold flavour the top can use is read.
UPF_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_*)))
UPF_CHECK = python3 scripts/upf_check.py --block $(TOP_BUILD)/ccu_slice_stub.v \
	$(addprefix --liberty ,$(UPF_LIBERTY))

.PHONY: upf-check upf-check-fail-test

upf-check:
	cd $(PROJECT) && $(UPF_CHECK) --upf flow/ccu/ccu.upf --netlist $(TOP_BUILD)/6_final.v

# One clamp deleted, a cluster buffer named outside arr_edge_*, and the UPF
# without its port supplies
upf-check-fail-test:
	cd $(PROJECT) && tests/cases/upf_clamp_removed.sh $(TOP_BUILD)/6_final.v $(SIGNOFF_SCRATCH)/upf_bad \
	  $(UPF_CHECK) --upf flow/ccu/ccu.upf
	cd $(PROJECT) && tests/cases/upf_port_supplies_removed.sh flow/ccu/ccu.upf $(TOP_BUILD)/6_final.v \
	  $(SIGNOFF_SCRATCH)/upf_ports $(UPF_CHECK)

# Build every level, run the command and the project's checks
# Every step runs whatever failed before it, and the verdicts are listed at
# the end. signoff counts only on SIGNOFF PASS; OPEN still has misses.
SIGNOFF_STEPS := slice-final slice-views top-final signoff-slice signoff-top \
	targets flat-timing early-power ir-margin upf-check rail-off-sim rail-off-sim-netlist \
	xcheck-sim scan-sim

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/verdicts.txt; \
	for step in $(SIGNOFF_STEPS); do \
	  log=$(SIGNOFF_LOGS)/$$step.log; \
	  echo "== $$step, log $$log"; \
	  start=$$(date +%s); \
	  case $$step in \
	    signoff-slice) (cd $(PROJECT) && signoff run signoff/ccu_slice.toml --out $(SIGNOFF_SLICE_RUN)) > $$log 2>&1; \
	      status=$$?; tail -1 $$log | grep -q '^SIGNOFF PASS' || status=1 ;; \
	    signoff-top) (cd $(PROJECT) && signoff run signoff/ccu.toml --out $(SIGNOFF_TOP_RUN)) > $$log 2>&1; \
	      status=$$?; tail -1 $$log | grep -q '^SIGNOFF PASS' || status=1 ;; \
	    *) $(MAKE) --no-print-directory -C $(PROJECT) $$step > $$log 2>&1; status=$$? ;; \
	  esac; \
	  verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	  printf '%-4s %-14s %6d s  %s\n' $$verdict $$step $$(( $$(date +%s) - start )) "$$(tail -1 $$log)" \
	    | tee -a $(SIGNOFF_LOGS)/verdicts.txt; \
	done; \
	echo "== verdicts"; cat $(SIGNOFF_LOGS)/verdicts.txt; \
	if grep -q '^FAIL' $(SIGNOFF_LOGS)/verdicts.txt; then \
	  echo "FAIL signoff: $$(grep -c '^FAIL' $(SIGNOFF_LOGS)/verdicts.txt) steps failed"; exit 1; \
	fi; \
	echo "PASS signoff"
