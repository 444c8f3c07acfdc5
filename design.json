{
  "top": "tsf_slice",
  "files": [
    "rtl/tsf_sync.sv",
    "rtl/tsf_reset_sync.sv",
    "rtl/tsf_clock_gate.sv",
    "rtl/tsf_sram_2p.sv",
    "rtl/tsf_mbist_compare.sv",
    "rtl/tsf_ingress_align.sv",
    "rtl/tsf_frame_timer.sv",
    "rtl/tsf_slot_memory.sv",
    "rtl/tsf_connection_map.sv",
    "rtl/tsf_select.sv",
    "rtl/tsf_axi_slave.sv",
    "rtl/tsf_registers.sv",
    "rtl/tsf_mbist_diag.sv",
    "rtl/tsf_mbist.sv",
    "rtl/tsf_revision_strap.sv",
    "rtl/tsf_tap.sv",
    "rtl/tsf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "aclk", "period_ns": 14.284, "target_ns": 14.284},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tsf_slice_tb",
    "files": [
      "tb/tsf_macro_pkg.sv",
      "model/tsf_model_pkg.sv",
      "tb/tsf_tb_if.sv",
      "tb/tsf_tb_pkg.sv",
      "tb/sram_2p_256x32_model.sv",
      "tb/tsf_slice_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=changeover +seed=2",
      "+test=boundary +seed=3",
      "+test=skew +seed=4",
      "+test=reset_core,reset_axi,aresetn_pulse +seed=5",
      "+test=reset_tap +seed=7",
      "+test=tap +seed=8",
      "+test=bist +seed=9",
      "+test=bist_fault +seed=10 +sram_fault=macro[7] +sram_fault_addr=180 +fault_macro=7 +sram_pin_fault=macro[2] +pin_fault_macro=2",
      "+test=bist_reset,bist_egress,bist_restart +seed=11",
      "+test=axi +seed=12",
      "+test=force_idle +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsf_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
