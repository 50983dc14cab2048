{
  "top": "smg",
  "files": [
    "rtl/smg_sram_256x32.sv",
    "rtl/smg_sram_512x32.sv",
    "rtl/smg_clock_gate.sv",
    "rtl/smg_sync.sv",
    "rtl/smg_reset_sync.sv",
    "rtl/smg_cfg_bridge.sv",
    "rtl/smg_regs.sv",
    "rtl/smg_est_in.sv",
    "rtl/smg_resp_builder.sv",
    "rtl/smg_sequencer.sv",
    "rtl/smg_bcast.sv",
    "rtl/smg_lane.sv",
    "rtl/smg_row_writer.sv",
    "rtl/smg_read_port.sv",
    "rtl/smg.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.207, "target_ns": 12.207},
    {"port": "clk_cfg", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "smg_tb",
    "files": ["model/smg_model.sv", "tb/smg_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=code_counts",
      "+test=stalls +seed=3",
      "+test=commit_phases",
      "+test=full_scale",
      "+test=late_tap_all_entries",
      "+test=release",
      "+test=core_reset",
      "+test=core_reset_cfg",
      "+test=cfg_reset",
      "+test=est_last",
      "+test=test_mode_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/smg_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/smg_func.sdc", "constraints/smg_shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_set", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
