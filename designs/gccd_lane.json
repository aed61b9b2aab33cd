{
  "top": "gccd_lane",
  "files": [
    "rtl/gccd_pkg.sv",
    "rtl/gccd_gf_pkg.sv",
    "rtl/gccd_rs_pkg.sv",
    "rtl/gccd_bch_field_pkg.sv",
    "rtl/gccd_lane.sv",
    "rtl/gccd_lane_ctrl.sv",
    "rtl/gccd_lane_ports.sv",
    "rtl/gccd_lane_rows.sv",
    "rtl/gccd_bank_array.sv",
    "rtl/gccd_row_lists.sv",
    "rtl/gccd_col_lists.sv",
    "rtl/gccd_col_syndrome.sv",
    "rtl/gccd_bch_syndrome.sv",
    "rtl/gccd_bch_decoder.sv",
    "rtl/gccd_bch_cube_root.sv",
    "rtl/gccd_bch_cubic_table.sv",
    "rtl/gccd_bch_index_table.sv",
    "rtl/gccd_rs_syndrome.sv",
    "rtl/gccd_rs_decoder.sv",
    "rtl/gccd_rs_chien.sv",
    "rtl/gccd_sram_256x32.sv",
    "rtl/gccd_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.45, "target_ns": 6.45}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "gccd_lane_tb",
    "files": ["tb/gccd_bench_pkg.sv", "tb/gccd_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=cases +case=lane_review", "+test=cases +case=lane_burst", "+test=cases +case=lane_uncorrectable", "+test=model +seed=3", "+test=lists", "+test=slots", "+test=reset", "+test=hops"]
  },
  "spec": "doc/specification.rst",
  "model": "model/gccd_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/gccd_lane.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
