{
  "top": "btx",
  "files": [
    "rtl/btx_tables_pkg.sv",
    "rtl/btx_sync.sv",
    "rtl/btx_reset_sync.sv",
    "rtl/btx_clock_gate.sv",
    "rtl/btx_sram_256x64.sv",
    "rtl/btx_sram_512x32.sv",
    "rtl/btx_ahb_regs.sv",
    "rtl/btx_desc_cdc.sv",
    "rtl/btx_desc_queue.sv",
    "rtl/btx_sym_buffer.sv",
    "rtl/btx_slot_timer.sv",
    "rtl/btx_burst_ctrl.sv",
    "rtl/btx_shaper_branch.sv",
    "rtl/btx_shaper.sv",
    "rtl/btx_ramp_gain.sv",
    "rtl/btx_nco.sv",
    "rtl/btx_mixer.sv",
    "rtl/btx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sample", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "clk_fabric", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_sample_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "btx_tb",
    "files": [
      "build/bench/tb/btx_tb_pkg.sv",
      "build/bench/tb/btx_tb_if.sv",
      "build/bench/tb/btx_tb_ahb_master.sv",
      "build/bench/tb/btx_tb_tests.sv",
      "build/bench/tb/btx_tb_mapper.sv",
      "build/bench/tb/btx_tb_dac_check.sv",
      "build/bench/tb/btx_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bus +fabric_ns=20.033 +walk",
      "+test=rates",
      "+test=params",
      "+test=overlap +fabric_ns=20.026 +walk",
      "+test=sample_reset +fabric_ns=20.038 +walk",
      "+test=fabric_reset +fabric_ns=20.046 +walk",
      "+test=queue_full +fabric_ns=20.058 +walk",
      "+test=reset_push +fabric_ns=20.062 +walk",
      "+test=reset_random +seed=1 +fabric_ns=20.074 +walk",
      "+test=reset_random +seed=2 +fabric_ns=20.086 +fabric_phase_ns=7.7 +walk",
      "+test=discard_wrap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/btx_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/btx_func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
