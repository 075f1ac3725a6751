{
  "top": "neuro_tile",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.157, "target_ns": 13.157},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "neuro_tile_tb",
    "files": ["tb/neuro_tile_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lists",
      "+test=forwarding",
      "+test=handshake",
      "+test=east_stall",
      "+test=all_spike",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=errors",
      "+test=decay",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nt_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/neuro_tile.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Loihi: A Neuromorphic Manycore Processor (presentation), Neuromorphic Computing Lab, Intel Labs"]}
}
