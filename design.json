{
  "top": "kgde_top",
  "files": ["rtl/kgde_sync.v", "rtl/kgde_reset_sync.v", "rtl/kgde_clock_gate.v", "rtl/kgde_sine_table.v",
            "rtl/kgde_sram_1p.v", "rtl/kgde_sram_2p.v", "rtl/kgde_eq*.v", "rtl/kgde_top*.v"],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 7.27, "target_ns": 7.27},
             {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "kgde_tb", "files": ["tb/kgde_tb.sv"], "inc": ["tb"], "data": ["tests/cases"],
            "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=idle", "+test=reset", "+test=reset_cdc", "+test=fairness", "+test=frames", "+test=disable", "+test=review", "+test=ring",
                         "+test=taps", "+test=reset_min", "+test=ring_edges +max_fail=8"]},
  "spec": "doc/specification.rst",
  "model": "model/kgde_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "kgde_eq"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config/kgde_top.mk", "sdc": ["sdc/kgde_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
