{
  "top": "kgde_eq",
  "files": ["rtl/kgde_sync.v", "rtl/kgde_clock_gate.v", "rtl/kgde_sine_table.v", "rtl/kgde_sram_2p.v", "rtl/kgde_eq*.v"],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 7.27, "target_ns": 7.27}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "kgde_tb",
            "files": ["rtl/kgde_reset_sync.v", "rtl/kgde_sram_1p.v", "rtl/kgde_top*.v", "tb/kgde_tb.sv"],
            "inc": ["tb", "rtl"], "data": ["tests/cases"], "timescale": "1ns/1ps",
            "instance": "dut.u_eq0", "plusargs": ["+test=workload", "+test=idle", "+test=reset", "+test=reset_cdc", "+test=fairness", "+test=frames", "+test=disable", "+test=review", "+test=ring",
                         "+test=taps", "+test=reset_min", "+test=ring_edges +max_fail=8"]},
  "spec": "doc/specification.rst",
  "model": "model/kgde_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config/kgde_eq.mk", "sdc": ["sdc/kgde_eq_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
