{
  "top": "hpd",
  "files": [
    "build/ack_eco/src/rtl/hpd_pkg.sv",
    "build/ack_eco/src/rtl/hpd_clock_gate.sv",
    "build/ack_eco/src/rtl/hpd_clock_mux.sv",
    "build/ack_eco/src/rtl/hpd_sync.sv",
    "build/ack_eco/src/rtl/hpd_reset_sync.sv",
    "build/ack_eco/src/rtl/hpd_sram_dump.sv",
    "build/ack_eco/src/rtl/hpd_sram_ma.sv",
    "build/ack_eco/src/rtl/hpd_sram_hist.sv",
    "build/ack_eco/src/rtl/hpd_occ.sv",
    "build/ack_eco/src/rtl/hpd_adc_capture.sv",
    "build/ack_eco/src/rtl/hpd_sine_table.sv",
    "build/ack_eco/src/rtl/hpd_nco.sv",
    "build/ack_eco/src/rtl/hpd_mixer.sv",
    "build/ack_eco/src/rtl/hpd_dump_writer.sv",
    "build/ack_eco/src/rtl/hpd_dump_reader.sv",
    "build/ack_eco/src/rtl/hpd_adc_regs.sv",
    "build/ack_eco/src/rtl/hpd_secded_encode.sv",
    "build/ack_eco/src/rtl/hpd_secded_decode.sv",
    "build/ack_eco/src/rtl/hpd_moving_average.sv",
    "build/ack_eco/src/rtl/hpd_cordic.sv",
    "build/ack_eco/src/rtl/hpd_multiplier.sv",
    "build/ack_eco/src/rtl/hpd_combiner.sv",
    "build/ack_eco/src/rtl/hpd_history.sv",
    "build/ack_eco/src/rtl/hpd_regport.sv",
    "build/ack_eco/src/rtl/hpd_bridge_target.sv",
    "build/ack_eco/src/rtl/hpd_sys_regs.sv",
    "build/ack_eco/src/rtl/hpd_passthrough.sv",
    "build/ack_eco/src/rtl/hpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sys", "period_ns": 7.0, "target_ns": 7.0},
    {"port": "clk_adc", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_sys_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hpd_tb",
    "files": ["build/ack_eco/src/tb/hpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=history",
      "+test=ecc",
      "+test=ecc_sweep",
      "+test=reset_sys",
      "+test=reset_adc",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=acquire",
      "+test=restart",
      "+test=fifo",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hpd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hpd_common.sdc", "constraints/hpd_func.sdc"]},
  "goal": {"figure": "bench_record_interval_ps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
