# Leuser-CCU slice sign-off
include = "signoff/ccu_slice.limits.toml"
design = "designs/ccu_slice.json"

# A run kept in another folder is judged with -D slice_build=FOLDER
[vars]
slice_build = "build/ccu_slice"

[files]
synth = "$slice_build/1_synth.v"
odb = "$slice_build/6_final.odb"
gds = "$slice_build/6_final.gds"

# Power and IR over the workload's peak window, which the bench prints
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Cluster ports: the top's budget carried to the slice pins, with 70 ps for
# the top's VDD_ARR port buffer (flow/ccu_slice/func.sdc)
[[timing.port]]
name = ["cluster*"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# NoC ports
[[timing.port]]
name = ["noc*"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Crossbar, wake and configuration ports: half the period each side, since
# the top registers them at its own end
[[timing.port]]
name = ["xbar_*", "wake_*", "cfg_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan, test and reset pins
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Functional mode
[[mode]]
name = "func"
sdc = ["flow/ccu_slice/func.sdc", "flow/ccu_slice/func_mode.sdc"]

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

# Register fields
[[allow]]
what = "unread_input"
names = ["cfg_req_wdata[1]", "cfg_req_wdata[2]", "cfg_req_wdata[3]", "cfg_req_wdata[4]", "cfg_req_wdata[5]", "cfg_req_wdata[6]", "cfg_req_wdata[7]", "cfg_req_wdata[8]", "cfg_req_wdata[9]", "cfg_req_wdata[10]", "cfg_req_wdata[11]", "cfg_req_wdata[12]", "cfg_req_wdata[13]", "cfg_req_wdata[14]", "cfg_req_wdata[15]", "cfg_req_wdata[16]", "cfg_req_wdata[17]", "cfg_req_wdata[18]", "cfg_req_wdata[19]", "cfg_req_wdata[20]", "cfg_req_wdata[21]", "cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]", "cfg_req_wdata[25]", "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]", "cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "only the memory test's start bit (bit 0 of MBIST_CTRL) is writable, so the other write data bits are not read"

[[allow]]
what = "unread_input"
names = ["cluster_req0_addr[0]", "cluster_req0_addr[1]", "cluster_req0_addr[2]", "cluster_req1_addr[0]", "cluster_req1_addr[1]", "cluster_req1_addr[2]", "cluster_sync_req_addr[0]", "cluster_sync_req_addr[1]", "cluster_sync_req_addr[2]"]
reason = "every cluster access is to a whole 8-byte word, so byte address bits [2:0] are ignored"

[[allow]]
what = "unread_input"
names = ["xbar_req_in_word[0]"]
reason = "a sync word's home is its word address modulo 6, so bit 0 of the word address is fixed by the home's number and the home does not read it"

[[allow]]
what = "constant_output"
names = ["cfg_rsp_rdata[13]", "cfg_rsp_rdata[14]", "cfg_rsp_rdata[15]", "cfg_rsp_rdata[17]", "cfg_rsp_rdata[19]", "cfg_rsp_rdata[20]", "cfg_rsp_rdata[21]", "cfg_rsp_rdata[24]", "cfg_rsp_rdata[25]", "cfg_rsp_rdata[28]", "cfg_rsp_rdata[29]", "cfg_rsp_rdata[30]", "cfg_rsp_rdata[31]"]
reason = "bits that are 0 in SLICE_ID, MBIST_CTRL and MBIST_STATUS alike read 0 in every register"

# Reset pin of the slice
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top drives rst_n from rst_n and arr_rst_n, asynchronous to clk"

# SRAM power
# Power and IR take the larger of the kit Liberty's figure and the specified
# one for each macro type. The fakeram Liberty charges every instance about
# 2.77 mW at 983.04 MHz (1.345 pJ an edge and 128.9 uW of leakage), above the
# specified 2.5, 1.913 and 1.2 mW at the peak window's access rates (bench run
# workload: 1.0, 0.765 and 1.0), so no macro_mw entry is written.

# Memory test with one stuck read bit planted in each macro in turn, and once
# with none. The bench fails unless MBIST_STATUS flags exactly that macro.
[[extra_bench]]
top = "mbist_fault_tb"
files = ["tb/mbist_fault_tb.sv"]
defines = ["CCU_STUCK_MACRO"]
timescale = "1ns/1ps"
plusargs = [
    "+stuck_macro=none",
    "+stuck_macro=dut.u_bank0.u_macro +stuck_bit=0 +stuck_value=1",
    "+stuck_macro=dut.u_bank1.u_macro +stuck_bit=63 +stuck_value=0",
    "+stuck_macro=dut.u_bank2.u_macro +stuck_bit=17 +stuck_value=1",
    "+stuck_macro=dut.u_bank3.u_macro +stuck_bit=40 +stuck_value=0",
    "+stuck_macro=dut.u_bank4.u_macro +stuck_bit=5 +stuck_value=1",
    "+stuck_macro=dut.u_bank5.u_macro +stuck_bit=58 +stuck_value=0",
    "+stuck_macro=dut.u_bank6.u_macro +stuck_bit=31 +stuck_value=1",
    "+stuck_macro=dut.u_bank7.u_macro +stuck_bit=32 +stuck_value=0",
    "+stuck_macro=dut.u_tag0.u_macro +stuck_bit=130 +stuck_value=1",
    "+stuck_macro=dut.u_tag1.u_macro +stuck_bit=255 +stuck_value=0",
    "+stuck_macro=dut.u_home_tag.u_macro +stuck_bit=63 +stuck_value=1",
    "+stuck_macro=dut.u_home_value.u_macro +stuck_bit=12 +stuck_value=0",
    "+stuck_macro=dut.u_home_waiter.u_macro +stuck_bit=47 +stuck_value=1",
]
