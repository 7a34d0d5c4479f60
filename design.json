{
  "top": "erodium_bin",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/segment_input.sv",
    "rtl/affine_transform.sv",
    "rtl/curve_dispatch.sv",
    "rtl/flattener_lane.sv",
    "rtl/line_binner.sv",
    "rtl/tile_append.sv",
    "rtl/link_table.sv",
    "rtl/edge_store.sv",
    "rtl/list_reader.sv",
    "rtl/frame_control.sv",
    "rtl/status_counters.sv",
    "rtl/clock_crossing.sv",
    "rtl/ahb_registers.sv",
    "rtl/erodium_bin.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "gclk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "fclk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "grst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "frst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "erodium_bin_tb",
    "files": ["tb/erodium_bin_bench_pkg.sv", "tb/erodium_bin_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=multi_block",
      "+test=exhaust",
      "+test=shapes_edges",
      "+test=deep_pops",
      "+test=cases",
      "+test=append_protocol",
      "+test=release_during_answer",
      "+test=config_midframe",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_first_cycles"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/erodium_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
