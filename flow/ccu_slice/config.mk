# ccu_slice synthesis settings

export DESIGN_NAME     = ccu_slice
export DESIGN_NICKNAME = ccu_slice
export PLATFORM        = asap7

export VERILOG_FILES = $(SLICE_FILES)
export SDC_FILE      = $(PROJECT)/flow/ccu_slice/func.sdc

# Macros
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Map at the slow corner with LVT first, so flops and clock buffers are LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Leave adders to ABC and skip the early generic ABC pass, because the stock
# FAx1/HAxp5 map is too slow for 1017 ps
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ABC_CLOCK_PERIOD_IN_PS = 1017.25

# Keep the synchronizers as modules, so no register is merged into them and
# the scan script can find and skip their flops
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/common/keep_synchronizers.tcl
