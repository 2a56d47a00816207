{
  "top": "dfa_cluster",
  "files": [
    "rtl/dfa_pkg.sv",
    "rtl/dfa_class_map.sv",
    "rtl/dfa_clock_gate.sv",
    "rtl/dfa_cluster.sv",
    "rtl/dfa_cluster_feed.sv",
    "rtl/dfa_cluster_ring.sv",
    "rtl/dfa_cluster_tables.sv",
    "rtl/dfa_lane.sv",
    "rtl/dfa_lane_log.sv",
    "rtl/dfa_lane_words.sv",
    "rtl/dfa_sync.sv",
    "rtl/dfa_trans_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dfa_engine_tb",
    "files": [
      "rtl/dfa_bank_reader.sv",
      "rtl/dfa_core_control.sv",
      "rtl/dfa_egress.sv",
      "rtl/dfa_engine.sv",
      "rtl/dfa_ingress.sv",
      "rtl/dfa_packet_bank.sv",
      "rtl/dfa_packet_writer.sv",
      "rtl/dfa_record_mem.sv",
      "rtl/dfa_reset_sync.sv",
      "rtl/dfa_result.sv",
      "rtl/dfa_ring_entry.sv",
      "rtl/dfa_ring_regs.sv",
      "rtl/dfa_sequencer.sv",
      "tb/dfa_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed.hex"
    ],
    "instance": "dut.u_cluster0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=lengths +seed=3",
      "+test=illegal +seed=4",
      "+test=rounds +seed=5",
      "+test=backpressure +seed=6",
      "+test=ring +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=sweep_ring +seed=10",
      "+test=sweep_core +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfa_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfa_cluster/config.mk",
    "sdc": [
      "constraints/dfa_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}