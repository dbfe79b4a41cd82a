# ccu top flow

CCU_MK := $(lastword $(MAKEFILE_LIST))
PROJECT ?= $(abspath $(dir $(CCU_MK))/../..)
FLOW_HOME ?= /opt/orfs/flow

TOP_THREADS ?= 4
TOP_BUILD ?= $(or $(BUILD),$(PROJECT)/build)/ccu
TOP_FLOW := $(PROJECT)/flow/ccu
SLICE_LEF ?= $(PROJECT)/build/ccu_slice/views/ccu_slice.lef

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
TOP_STAGE = cd $(PROJECT) && PROJECT=$(PROJECT) DESIGN=ccu FLOW_DIR=$(TOP_FLOW) \
	BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	THREADS=$(TOP_THREADS) SLICE_LEF=$(SLICE_LEF) $(PROJECT)/scripts/run_stage
TOP_TCL := $(PROJECT)/flow/common/open.tcl $(TOP_FLOW)/settings.tcl

.PHONY: top-synth top-floorplan top-clean
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/bumps.csv $(TOP_BUILD)/floorplan.png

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
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(SLICE_LEF) $(TOP_TCL) \
	  $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl
	$(TOP_STAGE) 2_1_floorplan $(TOP_FLOW)/floorplan.tcl

# Taps
$(TOP_BUILD)/2_2_tapcell.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_TCL) $(PROJECT)/flow/common/tapcell.tcl
	$(TOP_STAGE) 2_2_tapcell $(PROJECT)/flow/common/tapcell.tcl

# Power grid
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_2_tapcell.odb $(TOP_TCL) $(TOP_FLOW)/pdn.tcl
	$(TOP_STAGE) 2_3_pdn $(TOP_FLOW)/pdn.tcl

# Bump sites and feed points
$(TOP_BUILD)/bumps.csv: $(TOP_BUILD)/2_floorplan.odb $(TOP_TCL) $(TOP_FLOW)/bumps.tcl
	$(TOP_STAGE) bumps $(TOP_FLOW)/bumps.tcl

# Floorplan picture
$(TOP_BUILD)/floorplan.png: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/bumps.csv \
	  $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/draw_floorplan.py
	$(TOP_STAGE) outline $(TOP_FLOW)/outline.tcl
	$${PYTHON_EXE:-python3} $(TOP_FLOW)/draw_floorplan.py $(TOP_BUILD)

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb \
	  $(TOP_BUILD)/*.v $(TOP_BUILD)/bumps.csv $(TOP_BUILD)/bump_sources.toml \
	  $(TOP_BUILD)/floorplan_shapes.txt $(TOP_BUILD)/floorplan.png
