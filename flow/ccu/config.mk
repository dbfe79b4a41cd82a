# ccu synthesis settings

export DESIGN_NAME     = ccu
export DESIGN_NICKNAME = ccu
export PLATFORM        = asap7

export VERILOG_FILES = $(TOP_FILES)
export SDC_FILE      = $(PROJECT)/flow/ccu/func.sdc

# The slice is hardened on its own and comes in as an empty module with ports
export SYNTH_BLACKBOXES = ccu_slice

# Map at the slow corner with LVT first, so flops and clock buffers are LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Leave adders to ABC and skip the early generic ABC pass, as in the slice
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ABC_CLOCK_PERIOD_IN_PS = 1017.25

# Keep the synchronizers as modules, so no register is merged into them and
# the scan script can find and skip their flops
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/common/keep_synchronizers.tcl
