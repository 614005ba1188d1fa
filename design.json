{
  "top": "fpr_engine",
  "files": [
    "rtl/fpr_clock_gate.sv",
    "rtl/fpr_sync.sv",
    "rtl/fpr_reset_sync.sv",
    "rtl/fpr_band_ram.sv",
    "rtl/fpr_cal_ram.sv",
    "rtl/fpr_table_ram.sv",
    "rtl/fpr_ahb_port.sv",
    "rtl/fpr_csr.sv",
    "rtl/fpr_row_seq.sv",
    "rtl/fpr_hop.sv",
    "rtl/fpr_ingress.sv",
    "rtl/fpr_monitor.sv",
    "rtl/fpr_decode_ctrl.sv",
    "rtl/fpr_kernel.sv",
    "rtl/fpr_mac_lane.sv",
    "rtl/fpr_scaler.sv",
    "rtl/fpr_correct.sv",
    "rtl/fpr_pixel_out.sv",
    "rtl/fpr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "hclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fpr_engine_tb",
    "files": ["tb/fpr_tb_ref.sv", "tb/fpr_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases/golden"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=partial", "+test=golden", "+test=hop", "+test=malformed",
                 "+test=host", "+test=reset_core", "+test=reset_host", "+test=reset_both",
                 "+test=holdoff", "+test=park_clip"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fpr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/fpr_engine_func.sdc"]},
  "goal": {"figure": "bench_band_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
