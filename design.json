{
  "top": "mdp_slice",
  "files": [
    "rtl/mdp_slice.v",
    "rtl/ingest_buffer.v",
    "rtl/conflation.v",
    "rtl/calendar_wheel.v",
    "rtl/sweeper.v",
    "rtl/depth_store.v",
    "rtl/egress.v",
    "rtl/control_regs.v",
    "rtl/ring_bridge.v",
    "rtl/ring_node.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x34.v",
    "rtl/regfile_64x64.v",
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mdp_slice_tb",
    "files": ["model/mdp_model.v", "tb/mdp_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bursty +seed=2",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=bridge_reset +seed=5",
      "+test=port_gating +seed=6",
      "+test=backpressure +seed=7",
      "+test=long_stall +seed=8",
      "+test=intervals +seed=9",
      "+test=hazards +seed=10",
      "+test=wrap +seed=11",
      "+test=wheels +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdp_model.v",
  "macros": ["fakeram_256x64", "fakeram7_256x34", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mdp_slice_func.sdc"]},
  "goal": {"figure": "bench_updates_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
