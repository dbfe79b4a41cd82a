# Leuser-CCU build

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
BUILD ?= $(PROJECT)/build

.PHONY: all slice slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-views slice-early-views slice-check slice-check-test slice-clean FORCE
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

# Clock tree
SLICE_LATE_TCL := $(SLICE_COMMON_TCL) $(SLICE_FLOW)/route_settings.tcl $(COMMON)/checks.tcl \
	$(COMMON)/reports.tcl $(COMMON)/tree_reports.tcl $(COMMON)/flow_exceptions.tcl $(SLICE_FLOW)/func.sdc

$(SB)/stamps/4_1_cts: $(SB)/3_place.odb FORCE
	@$(STAMP) $@ $< $(SLICE_LATE_TCL) $(COMMON)/cts.tcl $(COMMON)/gate_balance.tcl $(COMMON)/clock_fixes.tcl

$(SB)/4_1_cts.odb: $(SB)/stamps/4_1_cts
	$(STAGE) 4_1_cts $(COMMON)/cts.tcl

# Post-tree repair
$(SB)/stamps/4_2_post_cts: $(SB)/4_1_cts.odb FORCE
	@$(STAMP) $@ $< $(SLICE_LATE_TCL) $(COMMON)/post_cts.tcl $(COMMON)/hold_repair.tcl

$(SB)/4_cts.odb: $(SB)/stamps/4_2_post_cts
	$(STAGE) 4_2_post_cts $(COMMON)/post_cts.tcl

# Global route
$(SB)/stamps/5_1_grt: $(SB)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(SLICE_LATE_TCL) $(COMMON)/global_route.tcl $(COMMON)/hold_repair.tcl \
	  $(COMMON)/swap_eco.tcl $(SLICE_FLOW)/eco_settings.tcl

$(SB)/5_1_grt.odb: $(SB)/stamps/5_1_grt
	$(STAGE) 5_1_grt $(COMMON)/global_route.tcl

# Detailed route
$(SB)/stamps/5_2_route: $(SB)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(SLICE_LATE_TCL) $(COMMON)/detail_route.tcl $(SLICE_FLOW)/eco_settings.tcl

$(SB)/5_2_route.odb: $(SB)/stamps/5_2_route
	$(STAGE) 5_2_route $(COMMON)/detail_route.tcl

# Extraction of the routed wires, for the ECO
$(SB)/stamps/5_2_spef: $(SB)/5_2_route.odb FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON_TCL) $(COMMON)/route_spef.tcl $(COMMON)/names.tcl

$(SB)/5_2_route.spef: $(SB)/stamps/5_2_spef
	$(STAGE) 5_2_spef $(COMMON)/route_spef.tcl

# Setup and hold ECO on the routed database
$(SB)/stamps/5_3_eco: $(SB)/5_2_route.odb $(SB)/5_2_route.spef FORCE
	@$(STAMP) $@ $(SB)/5_2_route.odb $(SB)/5_2_route.spef $(SLICE_LATE_TCL) $(COMMON)/route_eco.tcl $(COMMON)/hold_repair.tcl $(COMMON)/swap_eco.tcl $(COMMON)/names.tcl \
	  $(SLICE_FLOW)/eco_settings.tcl

$(SB)/5_3_eco.odb: $(SB)/stamps/5_3_eco
	$(STAGE) 5_3_eco $(COMMON)/route_eco.tcl

# Repair of the routing violations that the ECO left
$(SB)/stamps/5_4_route_repair: $(SB)/5_3_eco.odb FORCE
	@$(STAMP) $@ $< $(SB)/reports/5_3_eco_drc.rpt $(SLICE_LATE_TCL) $(COMMON)/route_repair.tcl \
	  $(SLICE_FLOW)/eco_settings.tcl

$(SB)/5_4_route_repair.odb: $(SB)/stamps/5_4_route_repair
	$(STAGE) 5_4_route_repair $(COMMON)/route_repair.tcl

# Fill, extraction and final database
$(SB)/stamps/6_final: $(SB)/5_4_route_repair.odb FORCE
	@$(STAMP) $@ $< $(SLICE_LATE_TCL) $(COMMON)/final.tcl

$(SB)/6_final.odb: $(SB)/stamps/6_final
	$(STAGE) 6_final $(COMMON)/final.tcl

# GDS
# The fakeram macros have no layout in the kit, so their cells stay empty.
# The LEF paths of the technology file count from the DEF's folder.
KLAYOUT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(SB)/6_final.gds: $(SB)/6_final.odb
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(SB)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(SB) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map) > $(SB)/logs/6_gds.log 2>&1
	cd $(SB) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ccu_slice \
	  -rd in_def=$(SB)/6_final.def -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(SB)/klayout.lyt \
	  -rd layer_map=$(firstword $(wildcard $(PLATFORM_DIR)/*map)) \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(SB)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(SB)/logs/6_gds.log; exit 1; }
	grep -E 'WARNING|ERROR' $(SB)/logs/6_gds.log | head -20 || true

# Hand-off views, one corner a session
$(SB)/views/ccu_slice_%.lib: $(SB)/6_final.odb $(COMMON)/views.tcl
	cd $(PROJECT) && VIEW_CORNER=$* DESIGN=ccu_slice $(SLICE_ENV) $(PROJECT)/scripts/run_stage views_$* \
	  $(COMMON)/views.tcl

SLICE_VIEWS := $(foreach corner,SS TT FF,$(SB)/views/ccu_slice_$(corner).lib)
$(SB)/views/READY: $(SLICE_VIEWS) $(SB)/6_final.gds
	touch $@

# Early views from the built tree, so that the top can be placed and routed
# while the slice routes. The top is signed off on the routed views.
$(SB)/views_4_cts/ccu_slice_%.lib: $(SB)/4_cts.odb $(COMMON)/views.tcl
	cd $(PROJECT) && VIEW_STAGE=4_cts VIEW_CORNER=$* DESIGN=ccu_slice $(SLICE_ENV) \
	  $(PROJECT)/scripts/run_stage views_4_cts_$* $(COMMON)/views.tcl

$(SB)/views_4_cts/READY: $(foreach corner,SS TT FF,$(SB)/views_4_cts/ccu_slice_$(corner).lib)
	touch $@

slice-early-views: $(SB)/views_4_cts/READY
slice-cts: $(SB)/4_cts.odb
slice-grt: $(SB)/5_1_grt.odb
slice-route: $(SB)/5_2_route.odb
slice-eco: $(SB)/5_4_route_repair.odb
slice-final: $(SB)/6_final.odb $(SB)/6_final.gds
slice-views: $(SB)/views/READY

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

.DELETE_ON_ERROR:

# Top
include $(PROJECT)/flow/ccu/ccu.mk

# Own simulations: rail-off, four-state reset, scan flush
include $(PROJECT)/scripts/sim.mk

# Own sign-off scripts and make signoff
include $(PROJECT)/scripts/signoff.mk
include $(PROJECT)/scripts/handoff.mk

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C $(PROJECT)/model

# Continuous integration
.PHONY: ci ci-bench ci-slice ci-early
ci: ci-bench ci-slice ci-early

ci-bench:
	cd $(PROJECT) && signoff run signoff/ccu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ccu.ci

# The keep-outs hold only once cells are legal, so CI legalizes the global
# placement, without the timing repair of the full flow.
$(SB)/stamps/3_ci_place: $(SB)/3_2_global_place.odb FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON_TCL) $(COMMON)/ci_place.tcl $(COMMON)/checks.tcl \
	  $(SLICE_FLOW)/func.sdc

$(SB)/3_ci_place.odb: $(SB)/stamps/3_ci_place
	$(STAGE) 3_ci_place $(COMMON)/ci_place.tcl

ci-slice: $(SB)/3_ci_place.odb
	cd $(PROJECT) && CHECK_DB=$< FLOW_DIR=$(SLICE_FLOW) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) $(PROJECT)/scripts/check_floorplan.tcl
	$(PROJECT)/tests/cases/check_floorplan_moved_pin.sh $<
	$(PROJECT)/tests/cases/swap_check_moved_cell.sh $<

ci-early: $(SB)/3_ci_place.odb $(TOP_BUILD)/1_synth.v
	cd $(PROJECT) && signoff run signoff/ccu_slice.toml --early $(SB)/3_ci_place.odb
	cd $(PROJECT) && signoff run signoff/ccu.toml --early $(TOP_BUILD)/1_synth.v
