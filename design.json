{
  "top": "rlc_top",
  "files": [
    "rtl/common/rlc_pkg.sv",
    "rtl/common/rlc_clock_gate.sv",
    "rtl/common/rlc_reset_sync.sv",
    "rtl/common/rlc_sram_1p_64x256.sv",
    "rtl/common/rlc_sram_2p_128x64.sv",
    "rtl/common/rlc_sync.sv",
    "rtl/chan/rlc_bank_select.sv",
    "rtl/chan/rlc_chan.sv",
    "rtl/chan/rlc_chan_regs.sv",
    "rtl/chan/rlc_cmd_crossing.sv",
    "rtl/chan/rlc_ecc_decode.sv",
    "rtl/chan/rlc_ecc_encode.sv",
    "rtl/chan/rlc_intake.sv",
    "rtl/chan/rlc_phy_seq.sv",
    "rtl/chan/rlc_ret_crossing.sv",
    "rtl/chan/rlc_return.sv",
    "rtl/chan/rlc_shadow.sv",
    "rtl/chan/rlc_window.sv",
    "rtl/top/rlc_lane_intake.sv",
    "rtl/top/rlc_request_port.sv",
    "rtl/top/rlc_request_queue.sv",
    "rtl/top/rlc_result_stage.sv",
    "rtl/top/rlc_rob.sv",
    "rtl/top/rlc_steering.sv",
    "rtl/top/rlc_top.sv",
    "rtl/top/rlc_top_regs.sv",
    "rtl/top/rlc_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9, "target_ns": 0.9},
    {"port": "phy_clk0", "period_ns": 1.876, "target_ns": 1.876},
    {"port": "phy_clk1", "period_ns": 1.876, "target_ns": 1.876},
    {"port": "phy_clk2", "period_ns": 1.876, "target_ns": 1.876},
    {"port": "phy_clk3", "period_ns": 1.876, "target_ns": 1.876}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "phy_rst_n0", "active": "low", "sync": false},
    {"port": "phy_rst_n1", "active": "low", "sync": false},
    {"port": "phy_rst_n2", "active": "low", "sync": false},
    {"port": "phy_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rlc_tb",
    "files": ["model/rlc_ref_model.sv", "tb/rlc_rldram_model.sv", "tb/rlc_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=hazard +seed=2",
      "+test=shadow +seed=33 +seeds=8",
      "+test=stall +seed=4",
      "+test=ecc +seed=5",
      "+test=timing +seed=6 +phy_ps=1874,1878,1876,1876",
      "+test=config +seed=7",
      "+test=core_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=phy_reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_sweep +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=mixed +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rlc_ref_model.sv",
  "macros": [
    {"name": "fakeregfile_128x64", "model": ["model/macro/fakeregfile_128x64.v"]},
    {"name": "fakeram7_64x256", "model": ["model/macro/fakeram7_64x256.v"]},
    {"name": "rlc_chan"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/rlc_top/config.mk", "sdc": ["constraints/rlc_top/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
