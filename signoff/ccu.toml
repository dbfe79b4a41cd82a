# Leuser-CCU top sign-off
include = "signoff/ccu.limits.toml"
design = "designs/ccu.json"
patience = 4

[files]
synth = "build/ccu/1_synth.v"
odb = "build/ccu/6_final.odb"
gds = "build/ccu/6_final.gds"

# Functional mode, array powered
[[mode]]
name = "func"
sdc = ["flow/ccu/func.sdc"]

# Functional mode, array parked and isolated
[[mode]]
name = "func_arr_off"
sdc = ["flow/ccu/func_arr_off.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "scan_shift"
sdc = ["flow/ccu/scan_shift.sdc"]

# Hardened slice, six copies
[[macro]]
name = "ccu_slice"
lef = "build/ccu_slice/views/ccu_slice.lef"
gds = "build/ccu_slice/6_final.gds"
lib = { slow = "build/ccu_slice/views/ccu_slice_SS.lib", typical = "build/ccu_slice/views/ccu_slice_TT.lib", fast = "build/ccu_slice/views/ccu_slice_FF.lib" }

# Macros with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Scan added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "arr_rst_n"]
modes = ["func", "func_arr_off"]
reason = "outside resets, released through a synchronizer in each domain"
