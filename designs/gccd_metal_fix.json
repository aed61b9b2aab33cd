{
  "top": "gccd",
  "files": [
    "build/metal_fix/src/rtl/gccd_pkg.sv",
    "build/metal_fix/src/rtl/gccd_gf_pkg.sv",
    "build/metal_fix/src/rtl/gccd_rs_pkg.sv",
    "build/metal_fix/src/rtl/gccd_bch_field_pkg.sv",
    "build/metal_fix/src/rtl/gccd.sv",
    "build/metal_fix/src/rtl/gccd_ingress.sv",
    "build/metal_fix/src/rtl/gccd_dispatch.sv",
    "build/metal_fix/src/rtl/gccd_collect.sv",
    "build/metal_fix/src/rtl/gccd_egress.sv",
    "build/metal_fix/src/rtl/gccd_apb_regs.sv",
    "build/metal_fix/src/rtl/gccd_event_sync.sv",
    "build/metal_fix/src/rtl/gccd_reset_sync.sv",
    "build/metal_fix/src/rtl/gccd_test_mux.sv",
    "build/metal_fix/src/rtl/gccd_sync.sv",
    "build/metal_fix/src/rtl/gccd_lane.sv",
    "build/metal_fix/src/rtl/gccd_lane_ctrl.sv",
    "build/metal_fix/src/rtl/gccd_lane_ports.sv",
    "build/metal_fix/src/rtl/gccd_lane_rows.sv",
    "build/metal_fix/src/rtl/gccd_bank_array.sv",
    "build/metal_fix/src/rtl/gccd_row_lists.sv",
    "build/metal_fix/src/rtl/gccd_col_lists.sv",
    "build/metal_fix/src/rtl/gccd_col_syndrome.sv",
    "build/metal_fix/src/rtl/gccd_bch_syndrome.sv",
    "build/metal_fix/src/rtl/gccd_bch_decoder.sv",
    "build/metal_fix/src/rtl/gccd_bch_cube_root.sv",
    "build/metal_fix/src/rtl/gccd_bch_cubic_table.sv",
    "build/metal_fix/src/rtl/gccd_bch_index_table.sv",
    "build/metal_fix/src/rtl/gccd_rs_syndrome.sv",
    "build/metal_fix/src/rtl/gccd_rs_decoder.sv",
    "build/metal_fix/src/rtl/gccd_rs_chien.sv",
    "build/metal_fix/src/rtl/gccd_sram_256x32.sv",
    "build/metal_fix/src/rtl/gccd_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.45, "target_ns": 6.45},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gccd_tb",
    "files": ["build/metal_fix/src/tb/gccd_bench_pkg.sv", "build/metal_fix/src/tb/gccd_top_bench_pkg.sv", "build/metal_fix/src/tb/gccd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=backpressure", "+test=drains", "+test=framing", "+test=apb", "+test=reset_core", "+test=reset_apb", "+test=reset_both", "+test=random +seed=5", "+test=lanes +seed=14", "+test=test_mode", "+test=dispatch"]
  },
  "spec": "doc/specification.rst",
  "model": "model/gccd_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "gccd_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/gccd.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
