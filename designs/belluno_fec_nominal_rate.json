{
  "top": "belluno_fec",
  "files": [
    "rtl/belluno_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/event_counter.sv",
    "rtl/register_crossing.sv",
    "rtl/ring_node.sv",
    "rtl/spine_registers.sv",
    "rtl/partition_registers.sv",
    "rtl/rx_gearbox.sv",
    "rtl/am_lock.sv",
    "rtl/deskew_buffer.sv",
    "rtl/receive_path.sv",
    "rtl/delay_line.sv",
    "rtl/poison_mux.sv",
    "rtl/tx_gearbox.sv",
    "rtl/transmit_path.sv",
    "rtl/syndrome_engine.sv",
    "rtl/lane_partition.sv",
    "rtl/deskew_control.sv",
    "rtl/reorder_crossbar.sv",
    "rtl/syndrome_combine.sv",
    "rtl/poison_broadcast.sv",
    "rtl/belluno_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "belluno_tb",
    "files": [
      "tb/belluno_tb_pkg.sv",
      "tb/belluno_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/codeword_pairs.hex",
      "tests/cases/rx_words.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=skew",
      "+test=skew_refused",
      "+test=permutation",
      "+test=relock",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_release",
      "+test=ring",
      "+test=interval_change",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/belluno_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "rtl/sim/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "lane_partition"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/belluno_fec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
