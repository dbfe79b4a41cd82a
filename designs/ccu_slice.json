{
  "top": "ccu_slice",
  "files": [
    "rtl/common/ccu_clock_gate.v",
    "rtl/common/ccu_sync.v",
    "rtl/common/ccu_reset_sync.v",
    "rtl/common/ccu_sram_256x64.v",
    "rtl/common/ccu_sram_64x256.v",
    "rtl/common/ccu_sram_128x64.v",
    "rtl/slice/slice_front.v",
    "rtl/slice/slice_line_state.v",
    "rtl/slice/slice_bank_xbar.v",
    "rtl/slice/slice_fill.v",
    "rtl/slice/slice_wtb.v",
    "rtl/slice/slice_sync_port.v",
    "rtl/slice/slice_atomic.v",
    "rtl/slice/slice_home.v",
    "rtl/slice/slice_mbist.v",
    "rtl/slice/ccu_slice.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.01725, "target_ns": 1.01725}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ccu_tb",
    "files": [
      "rtl/top/ccu_sync_xbar.v",
      "rtl/top/ccu_wake_fanout.v",
      "rtl/top/ccu_regs.v",
      "rtl/top/ccu_iso.v",
      "rtl/top/ccu_fronthaul.v",
      "rtl/top/ccu.v",
      "tb/ccu_ref_model.sv",
      "tb/ccu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=sync_rates",
      "+test=cache_cases",
      "+test=sync_cases",
      "+test=release_cases",
      "+test=restore",
      "+test=resets +seed=3",
      "+test=reset_lengths +seed=4 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_transfer",
      "+test=registers",
      "+test=random +seed=1 +wide=1 +cycles=5000",
      "+test=random +seed=2 +wide=1 +cycles=5000 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ccu_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ccu_slice/config.mk", "sdc": ["flow/ccu_slice/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
