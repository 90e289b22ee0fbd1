{
  "top": "hearne_fdb",
  "files": [
    "rtl/fdb_pkg.sv",
    "rtl/fdb_hash_pkg.sv",
    "rtl/fdb_ecc_pkg.sv",
    "rtl/fdb_reset_sync.sv",
    "rtl/fdb_edge_sync.sv",
    "rtl/fdb_clock_gate.sv",
    "rtl/fdb_bank_ram.sv",
    "rtl/fdb_queue_ram.sv",
    "rtl/fdb_hit_stale_ram.sv",
    "rtl/fdb_hash.sv",
    "rtl/fdb_ecc_encode.sv",
    "rtl/fdb_ecc_decode.sv",
    "rtl/fdb_lookup_front.sv",
    "rtl/fdb_bank_arbiter.sv",
    "rtl/fdb_way.sv",
    "rtl/fdb_result_merge.sv",
    "rtl/fdb_pending_cam.sv",
    "rtl/fdb_learn_queue.sv",
    "rtl/fdb_insert_engine.sv",
    "rtl/fdb_hit_stale.sv",
    "rtl/fdb_sweeper.sv",
    "rtl/fdb_cpu_access.sv",
    "rtl/fdb_axi_slave.sv",
    "rtl/fdb_regs.sv",
    "rtl/fdb_sensor_if.sv",
    "rtl/fdb_passthrough.sv",
    "rtl/fdb_table_init.sv",
    "rtl/thermal_monitor.v",
    "rtl/hearne_fdb.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.84, "target_ns": 0.84}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hearne_fdb_tb",
    "files": ["tb/models/thermal_monitor_ctrl_pkg.sv", "tb/hearne_fdb_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=ordering", "+test=learn_burst", "+test=ecc",
                 "+test=cpu_collide", "+test=line_rate", "+test=line_rate +keys=5", "+test=core_reset",
                 "+test=axi_reset", "+test=sensor", "+test=review_cases",
                 "+test=fault_cases"]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdb_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_32x46", "fakeregfile_128x64", "thermal_monitor"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
