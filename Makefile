# Leuser-CCU build

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
BUILD ?= $(PROJECT)/build

.PHONY: all slice slice-synth slice-floorplan slice-place slice-check slice-check-test slice-clean FORCE
all: slice-place

# Slice

SLICE_BUILD ?= $(BUILD)/ccu_slice
ifndef SLICE_FILES
SLICE_FILES := $(shell python3 $(PROJECT)/scripts/slice_files.py)
endif
SLICE_MACROS := fakeram_256x64 fakeram7_64x256 fakeram7_128x64
SLICE_FLOW := $(PROJECT)/flow/ccu_slice
COMMON := $(PROJECT)/flow/common
SB := $(SLICE_BUILD)

# The platform sets DONT_USE_CELLS itself, so it must come from the command
# line. DFFHQx4 is barred because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

STAMP := $(PROJECT)/scripts/input_stamp
SLICE_ENV := PROJECT=$(PROJECT) FLOW_DIR=$(SLICE_FLOW) BUILD_DIR=$(SB) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
STAGE := cd $(PROJECT) && $(SLICE_ENV) $(PROJECT)/scripts/run_stage
TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)
SLICE_COMMON_TCL := $(COMMON)/open.tcl $(SLICE_FLOW)/settings.tcl
SLICE_SDCS := $(SLICE_FLOW)/func.sdc $(SLICE_FLOW)/scan_shift.sdc

slice: slice-place slice-check
slice-synth: $(SB)/1_synth.v
slice-floorplan: $(SB)/2_floorplan.odb
slice-place: $(SB)/3_place.odb $(SB)/reports/constraints_func.txt $(SB)/reports/constraints_scan_shift.txt

# Synthesis
$(SB)/stamps/synth: FORCE
	@STAMP_SETTINGS="$(SYNTH_DONT_USE) $(TOOLS)" $(STAMP) $@ $(SLICE_FILES) \
	  $(SLICE_FLOW)/config.mk $(COMMON)/keep_synchronizers.tcl

$(SB)/1_synth.v: $(SB)/stamps/synth
	rm -rf $(SB)/orfs
	mkdir -p $(SB)/logs $(SB)/reports
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
	  WORK_HOME=$(SB)/orfs NUM_CORES=$(THREADS) PROJECT=$(PROJECT) \
	  SLICE_FILES="$(SLICE_FILES)" SLICE_MACROS="$(SLICE_MACROS)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth > $(SB)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(SB)/logs/1_synth.log; exit 1; }; \
	printf '%-20s %6d s  exit 0\n' 1_synth $$(( $$(date +%s) - start )) >> $(SB)/logs/times.txt
	cp $(SB)/orfs/reports/asap7/ccu_slice/base/synth_stat.txt $(SB)/reports/synth_stat.txt
	cp $(SB)/orfs/results/asap7/ccu_slice/base/1_2_yosys.v $@
	grep -E 'Chip area|cells$$' $(SB)/reports/synth_stat.txt | head -4

# Floorplan, macros and pins
$(SB)/stamps/2_1_floorplan: $(SB)/1_synth.v FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON_TCL) $(SLICE_FLOW)/floorplan.tcl \
	  $(SLICE_FLOW)/macros.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/func.sdc \
	  $(COMMON)/checks.tcl

$(SB)/2_1_floorplan.odb: $(SB)/stamps/2_1_floorplan
	$(STAGE) 2_1_floorplan $(SLICE_FLOW)/floorplan.tcl

# Taps
$(SB)/stamps/2_2_tapcell: $(SB)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON_TCL) $(COMMON)/tapcell.tcl

$(SB)/2_2_tapcell.odb: $(SB)/stamps/2_2_tapcell
	$(STAGE) 2_2_tapcell $(COMMON)/tapcell.tcl

# Power grid
$(SB)/stamps/2_3_pdn: $(SB)/2_2_tapcell.odb FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON_TCL) $(SLICE_FLOW)/pdn.tcl

$(SB)/2_floorplan.odb: $(SB)/stamps/2_3_pdn
	$(STAGE) 2_3_pdn $(SLICE_FLOW)/pdn.tcl

# Scan flop swap
$(SB)/stamps/3_1_scan_swap: $(SB)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON_TCL) $(COMMON)/scan_swap.tcl

$(SB)/3_1_scan_swap.odb: $(SB)/stamps/3_1_scan_swap
	$(STAGE) 3_1_scan_swap $(COMMON)/scan_swap.tcl

# Global placement and scan stitching
$(SB)/stamps/3_2_global_place: $(SB)/3_1_scan_swap.odb FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON_TCL) $(COMMON)/global_place.tcl $(COMMON)/fanout.tcl \
	  $(SLICE_FLOW)/func.sdc $(COMMON)/checks.tcl

$(SB)/3_2_global_place.odb: $(SB)/stamps/3_2_global_place
	$(STAGE) 3_2_global_place $(COMMON)/global_place.tcl

# Timing repair
$(SB)/stamps/3_3_repair: $(SB)/3_2_global_place.odb FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON_TCL) $(COMMON)/repair.tcl $(SLICE_FLOW)/func.sdc $(COMMON)/checks.tcl

$(SB)/3_3_repair.odb: $(SB)/stamps/3_3_repair
	$(STAGE) 3_3_repair $(COMMON)/repair.tcl

# Detailed placement, checks and reports
$(SB)/stamps/3_4_detail_place: $(SB)/3_3_repair.odb FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON_TCL) $(COMMON)/detail_place.tcl $(COMMON)/reports.tcl $(COMMON)/checks.tcl \
	  $(SLICE_FLOW)/func.sdc $(COMMON)/checks.tcl

$(SB)/3_place.odb: $(SB)/stamps/3_4_detail_place
	$(STAGE) 3_4_detail_place $(COMMON)/detail_place.tcl

# Constraint check in each mode
$(SB)/stamps/constraints: $(SB)/3_place.odb FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON_TCL) $(COMMON)/check_constraints.tcl $(COMMON)/checks.tcl \
	  $(COMMON)/reports.tcl $(SLICE_SDCS)

$(SB)/reports/constraints_%.txt: $(SB)/stamps/constraints
	cd $(PROJECT) && MODE=$* $(SLICE_ENV) $(PROJECT)/scripts/run_stage constraints_$* \
	  $(COMMON)/check_constraints.tcl

# Floorplan and scan targets
slice-check: $(SB)/3_place.odb
	cd $(PROJECT) && CHECK_DB=$(SB)/3_place.odb FLOW_DIR=$(SLICE_FLOW) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) $(PROJECT)/scripts/check_floorplan.tcl

# The check must fail on a copy with one pin on the wrong edge
slice-check-test: $(SB)/3_place.odb
	$(PROJECT)/tests/cases/check_floorplan_moved_pin.sh $(SB)/3_place.odb

slice-clean:
	rm -rf $(SB)/orfs $(SB)/stamps $(SB)/logs $(SB)/reports $(SB)/*.odb $(SB)/*.v

FORCE:

# Top
include $(PROJECT)/flow/ccu/ccu.mk

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C $(PROJECT)/model

# Continuous integration
.PHONY: ci ci-bench ci-slice ci-early
ci: ci-bench ci-slice ci-early

ci-bench:
	cd $(PROJECT) && signoff run signoff/ccu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ccu.ci

# The keep-outs hold only once cells are legal, so the slice goes through
# detailed placement here.
ci-slice: slice-place slice-check slice-check-test

ci-early: $(SB)/3_place.odb $(TOP_BUILD)/1_synth.v
	cd $(PROJECT) && signoff run signoff/ccu_slice.toml --early $(SB)/3_place.odb
	cd $(PROJECT) && signoff run signoff/ccu.toml --early $(TOP_BUILD)/1_synth.v
