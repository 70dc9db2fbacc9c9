{
  "top": "lane_partition",
  "files": [
    "rtl/belluno_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/event_counter.sv",
    "rtl/register_crossing.sv",
    "rtl/ring_node.sv",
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
    "rtl/lane_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8556,
      "target_ns": 0.8556
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "belluno_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/spine_registers.sv",
      "rtl/deskew_control.sv",
      "rtl/reorder_crossbar.sv",
      "rtl/syndrome_combine.sv",
      "rtl/poison_broadcast.sv",
      "rtl/belluno_fec.sv",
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
    "instance": "dut.u_part0",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lane_partition_func.sdc"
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
