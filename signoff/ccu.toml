# Leuser-CCU top sign-off
include = "signoff/ccu.limits.toml"
design = "designs/ccu.json"
patience = 4

# Slice views and top build, which -D can point elsewhere
[vars]
slice_views = "build/ccu_slice/views"
slice_gds = "build/ccu_slice/6_final.gds"
top_build = "build/ccu"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

# Bump feed points on the M9 straps under each pad, as flow/ccu/bumps.tcl
# writes them to build/ccu/bump_sources.toml. That stage fails when these
# lines differ from its own.
[power]
sources.VDD = [["M9", 16.470, 237.600], ["M9", 70.470, 237.600], ["M9", 124.470, 237.600], ["M9", 113.670, 237.600], ["M9", 167.670, 237.600], ["M9", 221.670, 237.600], ["M9", 275.670, 237.600], ["M9", 264.870, 237.600], ["M9", 318.870, 237.600], ["M9", 372.870, 237.600], ["M9", 426.870, 237.600], ["M9", 416.070, 237.600], ["M9", 470.070, 237.600], ["M9", 524.070, 237.600], ["M9", 513.270, 237.600], ["M9", 567.270, 237.600], ["M9", 621.270, 237.600]]
sources.VDD_ARR = [["M9", 21.870, 37.600], ["M9", 21.870, 137.600], ["M9", 21.870, 337.600], ["M9", 21.870, 437.600], ["M9", 75.870, 87.600], ["M9", 65.070, 87.600], ["M9", 75.870, 187.600], ["M9", 65.070, 187.600], ["M9", 75.870, 287.600], ["M9", 65.070, 287.600], ["M9", 75.870, 387.600], ["M9", 65.070, 387.600], ["M9", 119.070, 37.600], ["M9", 119.070, 137.600], ["M9", 119.070, 337.600], ["M9", 119.070, 437.600], ["M9", 173.070, 87.600], ["M9", 173.070, 187.600], ["M9", 173.070, 287.600], ["M9", 173.070, 387.600], ["M9", 270.270, 87.600], ["M9", 270.270, 187.600], ["M9", 270.270, 287.600], ["M9", 270.270, 387.600], ["M9", 324.270, 37.600], ["M9", 313.470, 37.600], ["M9", 324.270, 137.600], ["M9", 313.470, 137.600], ["M9", 324.270, 337.600], ["M9", 313.470, 337.600], ["M9", 324.270, 437.600], ["M9", 313.470, 437.600], ["M9", 367.470, 87.600], ["M9", 367.470, 187.600], ["M9", 367.470, 287.600], ["M9", 367.470, 387.600], ["M9", 475.470, 87.600], ["M9", 464.670, 87.600], ["M9", 475.470, 187.600], ["M9", 464.670, 187.600], ["M9", 475.470, 287.600], ["M9", 464.670, 287.600], ["M9", 475.470, 387.600], ["M9", 464.670, 387.600], ["M9", 518.670, 37.600], ["M9", 518.670, 137.600], ["M9", 518.670, 337.600], ["M9", 518.670, 437.600], ["M9", 572.670, 87.600], ["M9", 572.670, 187.600], ["M9", 572.670, 287.600], ["M9", 572.670, 387.600], ["M9", 626.670, 37.600], ["M9", 615.870, 37.600], ["M9", 626.670, 137.600], ["M9", 615.870, 137.600], ["M9", 626.670, 337.600], ["M9", 615.870, 337.600], ["M9", 626.670, 437.600], ["M9", 615.870, 437.600]]
sources.VSS = [["M9", 24.570, 87.600], ["M9", 19.170, 87.600], ["M9", 13.770, 87.600], ["M9", 24.570, 187.600], ["M9", 19.170, 187.600], ["M9", 13.770, 187.600], ["M9", 24.570, 287.600], ["M9", 19.170, 287.600], ["M9", 13.770, 287.600], ["M9", 24.570, 387.600], ["M9", 19.170, 387.600], ["M9", 13.770, 387.600], ["M9", 73.170, 37.600], ["M9", 67.770, 37.600], ["M9", 73.170, 137.600], ["M9", 67.770, 137.600], ["M9", 73.170, 337.600], ["M9", 67.770, 337.600], ["M9", 73.170, 437.600], ["M9", 67.770, 437.600], ["M9", 121.770, 87.600], ["M9", 116.370, 87.600], ["M9", 121.770, 187.600], ["M9", 116.370, 187.600], ["M9", 121.770, 287.600], ["M9", 116.370, 287.600], ["M9", 121.770, 387.600], ["M9", 116.370, 387.600], ["M9", 175.770, 37.600], ["M9", 170.370, 37.600], ["M9", 164.970, 37.600], ["M9", 175.770, 137.600], ["M9", 170.370, 137.600], ["M9", 164.970, 137.600], ["M9", 175.770, 337.600], ["M9", 170.370, 337.600], ["M9", 164.970, 337.600], ["M9", 175.770, 437.600], ["M9", 170.370, 437.600], ["M9", 164.970, 437.600], ["M9", 224.370, 37.600], ["M9", 218.970, 37.600], ["M9", 213.570, 37.600], ["M9", 224.370, 87.600], ["M9", 218.970, 87.600], ["M9", 213.570, 87.600], ["M9", 224.370, 137.600], ["M9", 218.970, 137.600], ["M9", 213.570, 137.600], ["M9", 224.370, 187.600], ["M9", 218.970, 187.600], ["M9", 213.570, 187.600], ["M9", 224.370, 287.600], ["M9", 218.970, 287.600], ["M9", 213.570, 287.600], ["M9", 224.370, 337.600], ["M9", 218.970, 337.600], ["M9", 213.570, 337.600], ["M9", 224.370, 387.600], ["M9", 218.970, 387.600], ["M9", 213.570, 387.600], ["M9", 224.370, 437.600], ["M9", 218.970, 437.600], ["M9", 213.570, 437.600], ["M9", 272.970, 37.600], ["M9", 267.570, 37.600], ["M9", 272.970, 137.600], ["M9", 267.570, 137.600], ["M9", 272.970, 337.600], ["M9", 267.570, 337.600], ["M9", 272.970, 437.600], ["M9", 267.570, 437.600], ["M9", 321.570, 87.600], ["M9", 316.170, 87.600], ["M9", 321.570, 187.600], ["M9", 316.170, 187.600], ["M9", 321.570, 287.600], ["M9", 316.170, 287.600], ["M9", 321.570, 387.600], ["M9", 316.170, 387.600], ["M9", 375.570, 37.600], ["M9", 370.170, 37.600], ["M9", 364.770, 37.600], ["M9", 375.570, 137.600], ["M9", 370.170, 137.600], ["M9", 364.770, 137.600], ["M9", 375.570, 337.600], ["M9", 370.170, 337.600], ["M9", 364.770, 337.600], ["M9", 375.570, 437.600], ["M9", 370.170, 437.600], ["M9", 364.770, 437.600], ["M9", 424.170, 37.600], ["M9", 418.770, 37.600], ["M9", 413.370, 37.600], ["M9", 424.170, 87.600], ["M9", 418.770, 87.600], ["M9", 413.370, 87.600], ["M9", 424.170, 137.600], ["M9", 418.770, 137.600], ["M9", 413.370, 137.600], ["M9", 424.170, 187.600], ["M9", 418.770, 187.600], ["M9", 413.370, 187.600], ["M9", 424.170, 287.600], ["M9", 418.770, 287.600], ["M9", 413.370, 287.600], ["M9", 424.170, 337.600], ["M9", 418.770, 337.600], ["M9", 413.370, 337.600], ["M9", 424.170, 387.600], ["M9", 418.770, 387.600], ["M9", 413.370, 387.600], ["M9", 424.170, 437.600], ["M9", 418.770, 437.600], ["M9", 413.370, 437.600], ["M9", 472.770, 37.600], ["M9", 467.370, 37.600], ["M9", 472.770, 137.600], ["M9", 467.370, 137.600], ["M9", 472.770, 337.600], ["M9", 467.370, 337.600], ["M9", 472.770, 437.600], ["M9", 467.370, 437.600], ["M9", 526.770, 87.600], ["M9", 521.370, 87.600], ["M9", 515.970, 87.600], ["M9", 526.770, 187.600], ["M9", 521.370, 187.600], ["M9", 515.970, 187.600], ["M9", 526.770, 287.600], ["M9", 521.370, 287.600], ["M9", 515.970, 287.600], ["M9", 526.770, 387.600], ["M9", 521.370, 387.600], ["M9", 515.970, 387.600], ["M9", 575.370, 37.600], ["M9", 569.970, 37.600], ["M9", 564.570, 37.600], ["M9", 575.370, 137.600], ["M9", 569.970, 137.600], ["M9", 564.570, 137.600], ["M9", 575.370, 337.600], ["M9", 569.970, 337.600], ["M9", 564.570, 337.600], ["M9", 575.370, 437.600], ["M9", 569.970, 437.600], ["M9", 564.570, 437.600], ["M9", 623.970, 87.600], ["M9", 618.570, 87.600], ["M9", 613.170, 87.600], ["M9", 623.970, 187.600], ["M9", 618.570, 187.600], ["M9", 613.170, 187.600], ["M9", 623.970, 287.600], ["M9", 618.570, 287.600], ["M9", 613.170, 287.600], ["M9", 623.970, 387.600], ["M9", 618.570, 387.600], ["M9", 613.170, 387.600]]

# Functional mode, array powered
[[mode]]
name = "func"
sdc = ["flow/ccu/func.sdc", "flow/ccu/func_mode.sdc"]

# Functional mode, array parked and isolated
[[mode]]
name = "func_arr_off"
sdc = ["flow/ccu/func_arr_off.sdc", "flow/ccu/func_mode.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "scan_shift"
sdc = ["flow/ccu/scan_shift.sdc"]

# Hardened slice, six copies
[[macro]]
name = "ccu_slice"
lef = "$slice_views/ccu_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/ccu_slice_SS.lib", typical = "$slice_views/ccu_slice_TT.lib", fast = "$slice_views/ccu_slice_FF.lib" }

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
