# Leuser-CCU slice sign-off
include = "signoff/ccu_slice.limits.toml"
design = "designs/ccu_slice.json"

[files]
synth = "build/ccu_slice/1_synth.v"
odb = "build/ccu_slice/6_final.odb"
gds = "build/ccu_slice/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["flow/ccu_slice/func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "scan_shift"
sdc = ["flow/ccu_slice/scan_shift.sdc"]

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

# Reset pin of the slice
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top drives rst_n from rst_n and arr_rst_n, asynchronous to clk"
