# ccu top flow

CCU_MK := $(lastword $(MAKEFILE_LIST))
PROJECT ?= $(abspath $(dir $(CCU_MK))/../..)
FLOW_HOME ?= /opt/orfs/flow

TOP_THREADS ?= 4
TOP_BUILD ?= $(or $(BUILD),$(PROJECT)/build)/ccu
TOP_FLOW := $(PROJECT)/flow/ccu

# Slice views
# Point SLICE_VIEWS, or each file, elsewhere on the command line to run the
# top on other views. The Makefile uses the same name for the list of slice
# Liberty files it writes, so the folder is read from it only when it comes
# from the command line.
ifeq ($(origin SLICE_VIEWS),command line)
TOP_SLICE_VIEWS := $(SLICE_VIEWS)
else
TOP_SLICE_VIEWS := $(PROJECT)/build/ccu_slice/views
endif
SLICE_LEF ?= $(TOP_SLICE_VIEWS)/ccu_slice.lef
SLICE_LIB_SS ?= $(TOP_SLICE_VIEWS)/ccu_slice_SS.lib
SLICE_LIB_FF ?= $(TOP_SLICE_VIEWS)/ccu_slice_FF.lib
SLICE_GDS ?= $(PROJECT)/build/ccu_slice/6_final.gds
SLICE_INSERTION_SS := $(basename $(SLICE_LIB_SS))_insertion.txt
SLICE_INSERTION_FF := $(basename $(SLICE_LIB_FF))_insertion.txt
SLICE_VIEW_FILES := $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(SLICE_INSERTION_SS) $(SLICE_INSERTION_FF)

# The top's RTL is every file of the design except the slice's own
TOP_FILES := $(shell python3 -c 'import json, sys; \
  files = json.load(open("$(PROJECT)/designs/ccu.json"))["files"]; \
  print(" ".join("$(PROJECT)/" + name for name in files if not name.startswith("rtl/slice/")))')
ifeq ($(strip $(TOP_FILES)),)
$(error ccu.mk: no top RTL files found in $(PROJECT)/designs/ccu.json)
endif

# The platform sets DONT_USE_CELLS itself, so it must come from the command
# line. DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/ccu/base
TOP_ORFS_REPORTS := $(TOP_BUILD)/orfs/reports/asap7/ccu/base
TOP_ENV = PROJECT=$(PROJECT) DESIGN=ccu FLOW_DIR=$(TOP_FLOW) \
	BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	THREADS=$(TOP_THREADS) SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SS=$(SLICE_LIB_SS) \
	SLICE_LIB_FF=$(SLICE_LIB_FF) SLICE_GDS=$(SLICE_GDS)
TOP_STAGE = cd $(PROJECT) && $(TOP_ENV) $(PROJECT)/scripts/run_stage
TOP_TCL := $(PROJECT)/flow/common/open.tcl $(TOP_FLOW)/open.tcl $(TOP_FLOW)/settings.tcl
TOP_STAMP = @STAMP_SETTINGS="$(SLICE_VIEW_FILES)" $(PROJECT)/scripts/input_stamp
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SDCS := $(TOP_FLOW)/func.sdc $(TOP_FLOW)/func_arr_off.sdc $(TOP_FLOW)/scan_shift.sdc
TOP_STAGE_TCL := $(TOP_TCL) $(TOP_FLOW)/stage_settings.tcl $(TOP_FLOW)/checks.tcl $(TOP_FLOW)/bands.tcl \
	$(PROJECT)/flow/common/checks.tcl $(TOP_FLOW)/reports.tcl $(PROJECT)/flow/common/reports.tcl \
	$(PROJECT)/flow/common/flow_exceptions.tcl $(TOP_FLOW)/clock_offset.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-clean
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/bumps.csv $(TOP_BUILD)/floorplan.png
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/bumps.csv

# Slice as an empty module with its ports
$(TOP_BUILD)/ccu_slice_stub.v: $(PROJECT)/rtl/slice/ccu_slice.v
	mkdir -p $(TOP_BUILD)
	yosys -q -p 'read_verilog -lib $<; write_verilog -blackboxes $@'

# Synthesis
$(TOP_BUILD)/1_synth.v: $(TOP_FILES) $(TOP_BUILD)/ccu_slice_stub.v $(TOP_FLOW)/config.mk \
	  $(PROJECT)/flow/common/keep_synchronizers.tcl
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top-synth: ORFS synthesis of ccu, log in $(TOP_BUILD)/logs/1_synth.log"
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
	  WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) PROJECT=$(PROJECT) \
	  TOP_FILES="$(TOP_FILES) $(TOP_BUILD)/ccu_slice_stub.v" \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_ORFS_RESULTS)/1_2_yosys.v \
	  > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	sed -n '/design hierarchy/,$$p' $(TOP_BUILD)/reports/synth_stat.txt | grep -E ' cells$$|Chip area for top'

# Floorplan, slices, regions and pins
$(TOP_STAMPS)/2_1_floorplan: $(TOP_BUILD)/1_synth.v FORCE
	$(TOP_STAMP) $@ $< $(SLICE_VIEW_FILES) $(TOP_TCL) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_STAMPS)/2_1_floorplan
	$(TOP_STAGE) 2_1_floorplan $(TOP_FLOW)/floorplan.tcl

# Taps
$(TOP_STAMPS)/2_2_tapcell: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_TCL) $(PROJECT)/flow/common/tapcell.tcl

$(TOP_BUILD)/2_2_tapcell.odb: $(TOP_STAMPS)/2_2_tapcell
	$(TOP_STAGE) 2_2_tapcell $(PROJECT)/flow/common/tapcell.tcl

# Power grid
$(TOP_STAMPS)/2_3_pdn: $(TOP_BUILD)/2_2_tapcell.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_TCL) $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bands.tcl

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/2_3_pdn
	$(TOP_STAGE) 2_3_pdn $(TOP_FLOW)/pdn.tcl

# Bump sites and feed points
$(TOP_STAMPS)/bumps: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_TCL) $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/bands.tcl $(PROJECT)/signoff/ccu.toml

$(TOP_BUILD)/bumps.csv: $(TOP_STAMPS)/bumps
	$(TOP_STAGE) bumps $(TOP_FLOW)/bumps.tcl

# Floorplan picture
$(TOP_BUILD)/floorplan.png: $(TOP_BUILD)/bumps.csv $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/draw_floorplan.py
	$(TOP_STAGE) outline $(TOP_FLOW)/outline.tcl
	$${PYTHON_EXE:-python3} $(TOP_FLOW)/draw_floorplan.py $(TOP_BUILD)

# Scan flop swap
$(TOP_STAMPS)/3_1_scan_swap: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_TCL) $(PROJECT)/flow/common/scan_swap.tcl

$(TOP_BUILD)/3_1_scan_swap.odb: $(TOP_STAMPS)/3_1_scan_swap
	$(TOP_STAGE) 3_1_scan_swap $(PROJECT)/flow/common/scan_swap.tcl

# Global placement, scan chains and port buffers
$(TOP_STAMPS)/3_2_global_place: $(TOP_BUILD)/3_1_scan_swap.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_STAGE_TCL) $(TOP_FLOW)/global_place.tcl $(PROJECT)/flow/common/fanout.tcl $(PROJECT)/flow/common/names.tcl \
	  $(TOP_FLOW)/func.sdc

$(TOP_BUILD)/3_2_global_place.odb: $(TOP_STAMPS)/3_2_global_place
	$(TOP_STAGE) 3_2_global_place $(TOP_FLOW)/global_place.tcl

# Timing repair
$(TOP_STAMPS)/3_3_repair: $(TOP_BUILD)/3_2_global_place.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_STAGE_TCL) $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/func.sdc

$(TOP_BUILD)/3_3_repair.odb: $(TOP_STAMPS)/3_3_repair
	$(TOP_STAGE) 3_3_repair $(TOP_FLOW)/repair.tcl

# Detailed placement
$(TOP_STAMPS)/3_4_detail_place: $(TOP_BUILD)/3_3_repair.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_STAGE_TCL) $(TOP_FLOW)/detail_place.tcl $(TOP_FLOW)/func.sdc

$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/3_4_detail_place
	$(TOP_STAGE) 3_4_detail_place $(TOP_FLOW)/detail_place.tcl

# Clock trees and the slice clock branch
$(TOP_STAMPS)/4_1_cts: $(TOP_BUILD)/3_place.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_STAGE_TCL) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_offset.tcl $(TOP_FLOW)/func.sdc \
	  $(PROJECT)/flow/common/gate_balance.tcl $(PROJECT)/flow/common/clock_fixes.tcl

$(TOP_BUILD)/4_1_cts.odb: $(TOP_STAMPS)/4_1_cts
	$(TOP_STAGE) 4_1_cts $(TOP_FLOW)/cts.tcl

# Setup and hold repair on the built tree
$(TOP_STAMPS)/4_2_repair: $(TOP_BUILD)/4_1_cts.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_STAGE_TCL) $(TOP_FLOW)/cts_repair.tcl $(PROJECT)/flow/common/hold_repair.tcl $(TOP_FLOW)/func.sdc

$(TOP_BUILD)/4_cts.odb: $(TOP_STAMPS)/4_2_repair
	$(TOP_STAGE) 4_2_repair $(TOP_FLOW)/cts_repair.tcl

# Global route
$(TOP_STAMPS)/5_1_global_route: $(TOP_BUILD)/4_cts.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_STAGE_TCL) $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/clock_refit.tcl $(PROJECT)/flow/common/hold_repair.tcl $(TOP_FLOW)/func.sdc

$(TOP_BUILD)/5_1_grt.odb: $(TOP_STAMPS)/5_1_global_route
	$(TOP_STAGE) 5_1_global_route $(TOP_FLOW)/global_route.tcl

# Detailed route
$(TOP_STAMPS)/5_2_detail_route: $(TOP_BUILD)/5_1_grt.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_STAGE_TCL) $(TOP_FLOW)/detail_route.tcl

$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/5_2_detail_route
	$(TOP_STAGE) 5_2_detail_route $(TOP_FLOW)/detail_route.tcl

# Fill
$(TOP_STAMPS)/5_3_fill: $(TOP_BUILD)/5_route.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_STAGE_TCL) $(TOP_FLOW)/fill.tcl

$(TOP_BUILD)/5_3_fill.odb: $(TOP_STAMPS)/5_3_fill
	$(TOP_STAGE) 5_3_fill $(TOP_FLOW)/fill.tcl

# Final database, netlist, parasitics and reports
$(TOP_STAMPS)/6_final: $(TOP_BUILD)/5_3_fill.odb FORCE
	$(TOP_STAMP) $@ $< $(TOP_STAGE_TCL) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/clock_offset.tcl $(TOP_SDCS)

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/6_final
	$(TOP_STAGE) 6_final $(TOP_FLOW)/final.tcl

# GDS, merged with the kit's cells and the slice
$(TOP_STAMPS)/6_gds: $(TOP_BUILD)/6_final.odb $(SLICE_GDS) FORCE
	$(TOP_STAMP) $@ $(TOP_BUILD)/6_final.def $(SLICE_GDS) $(TOP_FLOW)/merge_gds.py

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/6_gds
	cd $(PROJECT) && $(TOP_ENV) $${PYTHON_EXE:-python3} $(TOP_FLOW)/merge_gds.py

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/stamps \
	  $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.v $(TOP_BUILD)/*.def $(TOP_BUILD)/*.gds $(TOP_BUILD)/*.spef \
	  $(TOP_BUILD)/bumps.csv $(TOP_BUILD)/bump_sources.toml \
	  $(TOP_BUILD)/floorplan_shapes.txt $(TOP_BUILD)/floorplan.png
