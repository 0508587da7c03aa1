{
  "top": "judith_bsf",
  "files": [
    "rtl/bsf_pkg.sv",
    "rtl/bsf_sync2.sv",
    "rtl/bsf_reset_sync.sv",
    "rtl/bsf_clear_sync.sv",
    "rtl/bsf_clock_mux.sv",
    "rtl/bsf_clock_gate.sv",
    "rtl/bsf_clock_gen.sv",
    "rtl/bsf_config_port.sv",
    "rtl/bsf_apb_regs.sv",
    "rtl/bsf_estimator.sv",
    "rtl/bsf_bitmap_in.sv",
    "rtl/bsf_sram_2p512x32.sv",
    "rtl/bsf_group.sv",
    "rtl/bsf_stripe_buffer.sv",
    "rtl/bsf_skew.sv",
    "rtl/bsf_link_packer.sv",
    "rtl/judith_bsf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_f", "period_ns": 4.95, "target_ns": 5.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "judith_bsf_tb",
    "files": [
      "tb/tb_apb_master.sv",
      "tb/tb_bitmap_source.sv",
      "tb/tb_stage_driver.sv",
      "tb/tb_link_monitor.sv",
      "tb/tb_deflector_monitor.sv",
      "tb/tb_port_monitor.sv",
      "tb/tb_case_player.sv",
      "tb/judith_bsf_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=timebase_step", "+test=start_fraction", "+test=window",
                 "+test=enable", "+test=flow", "+test=core_reset", "+test=apb_reset", "+test=registers",
                 "+test=clocks", "+test=frames_restart", "+test=back_margin_raise"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsf_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/judith_bsf.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
