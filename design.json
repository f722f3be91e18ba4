{
  "top": "mousebird_bce",
  "files": ["rtl/*.sv", "rtl/models/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_mac", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_mac_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mousebird_bce_tb",
    "files": ["tb/mousebird_bce_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cases +seed=2",
      "+test=errors +seed=3",
      "+test=backpressure +seed=4",
      "+test=reset_smp +seed=5",
      "+test=reset_mac +seed=6",
      "+test=reset_ring +seed=7",
      "+test=reset_all +seed=8",
      "+test=reset_transfer +seed=9",
      "+test=reset_edge +seed=10",
      "+test=after_reset +seed=11",
      "+test=workload +seed=12 +backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/estimator.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc", "constraints/capture.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": 64},
  "lineage": {"kind": "own", "documents": []}
}
