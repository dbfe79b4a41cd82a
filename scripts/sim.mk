# Project simulations: rail-off, four-state reset and scan flush

SIM_MK := $(lastword $(MAKEFILE_LIST))
PROJECT ?= $(abspath $(dir $(SIM_MK))/..)
SIM_WORK ?= $(PROJECT)/build/sim
SLICE_NETLIST ?= $(PROJECT)/build/ccu_slice/6_final.odb
TOP_NETLIST ?= $(PROJECT)/build/ccu/6_final.odb
TOP_BUILD ?= $(PROJECT)/build/ccu
SLICE_BUILD ?= $(PROJECT)/build/ccu_slice

.PHONY: sims rail-off-sim rail-off-sim-netlist xcheck-sim scan-sim scan-sim-slice scan-sim-top
.PHONY: sim-fail-tests rail-off-sim-fail-test rail-off-sim-netlist-fail-test xcheck-sim-fail-test
.PHONY: scan-sim-fail-test restore-window

sims: rail-off-sim rail-off-sim-netlist xcheck-sim scan-sim

# Park and restore the array mid-workload
rail-off-sim:
	cd $(PROJECT) && scripts/rtl_sim.sh rail-off-sim rail_off_tb $(SIM_WORK)/rail_off

# The same on the routed top and the final slice
rail-off-sim-netlist:
	cd $(PROJECT) && scripts/rail_off_netlist.sh rail-off-sim-netlist $(SIM_WORK)/rail_off_netlist \
	  $(TOP_BUILD)/6_final.v $(SLICE_BUILD)/6_final.v

# Control outputs after the resets, from an unknown start
xcheck-sim:
	cd $(PROJECT) && scripts/rtl_sim.sh xcheck-sim xcheck_tb $(SIM_WORK)/xcheck

# Flush every chain of the slice, then of the top through the slice ports
scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice:
	cd $(PROJECT) && scripts/scan_sim.sh scan-sim-slice slice $(SIM_WORK)/scan_slice $(SLICE_NETLIST)

scan-sim-top:
	cd $(PROJECT) && scripts/scan_sim.sh scan-sim-top top $(SIM_WORK)/scan_top $(TOP_NETLIST) $(SLICE_NETLIST)

# The isolation window with the synchronizers forced either way, on the RTL
# as it stands and on three bad copies, each of which must fail
# (runs/restore-d2.rst)
restore-window:
	cd $(PROJECT) && tests/cases/restore_window_bad_regs.sh all $(SIM_WORK)/restore_window

# Each check must fail on its bad input
sim-fail-tests: rail-off-sim-fail-test rail-off-sim-netlist-fail-test xcheck-sim-fail-test \
  scan-sim-fail-test

# One clamp's control held open, so an unknown leaks into the crossbar. The
# run must fail on the top registers or always-on outputs.
rail-off-sim-fail-test:
	cd $(PROJECT) && ! scripts/rtl_sim.sh rail-off-sim rail_off_tb $(SIM_WORK)/rail_off_bad \
	  --extra tests/cases/rail_off_clamp_open.v
	grep -Eq '^FAIL rail-off-sim: [0-9]+ errors, [1-9][0-9]* unknowns on top registers' \
	  $(SIM_WORK)/rail_off_bad/result.txt
	@echo "PASS rail-off-sim-fail-test"

# The top netlist with one clamp of slice 2 replaced by a buffer
rail-off-sim-netlist-fail-test:
	cd $(PROJECT) && tests/cases/rail_off_clamp_buffered.sh $(TOP_BUILD)/6_final.v $(SLICE_BUILD)/6_final.v \
	  $(SIM_WORK)/rail_off_netlist_bad

# ccu_regs with the reset of reg_ack removed
xcheck-sim-fail-test:
	cd $(PROJECT) && ! scripts/rtl_sim.sh xcheck-sim xcheck_tb $(SIM_WORK)/xcheck_bad \
	  --replace rtl/top/ccu_regs.v=tests/cases/xcheck_regs_no_ack_reset.v
	@echo "PASS xcheck-sim-fail-test"

# The slice netlist with one scan input cut
scan-sim-fail-test:
	cd $(PROJECT) && tests/cases/scan_broken_link.sh $(SLICE_NETLIST) $(SIM_WORK)/scan_bad
	@echo "PASS scan-sim-fail-test"
