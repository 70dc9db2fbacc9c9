{
  "top": "belluno_fec",
  "files": [
    "build/belluno_fec_poison_all/src/rtl/belluno_pkg.sv",
    "build/belluno_fec_poison_all/src/rtl/clock_gate.sv",
    "build/belluno_fec_poison_all/src/rtl/sync_2ff.sv",
    "build/belluno_fec_poison_all/src/rtl/reset_sync.sv",
    "build/belluno_fec_poison_all/src/rtl/sram_64x64_2p.sv",
    "build/belluno_fec_poison_all/src/rtl/event_counter.sv",
    "build/belluno_fec_poison_all/src/rtl/register_crossing.sv",
    "build/belluno_fec_poison_all/src/rtl/ring_node.sv",
    "build/belluno_fec_poison_all/src/rtl/spine_registers.sv",
    "build/belluno_fec_poison_all/src/rtl/partition_registers.sv",
    "build/belluno_fec_poison_all/src/rtl/rx_gearbox.sv",
    "build/belluno_fec_poison_all/src/rtl/am_lock.sv",
    "build/belluno_fec_poison_all/src/rtl/deskew_buffer.sv",
    "build/belluno_fec_poison_all/src/rtl/receive_path.sv",
    "build/belluno_fec_poison_all/src/rtl/delay_line.sv",
    "build/belluno_fec_poison_all/src/rtl/poison_mux.sv",
    "build/belluno_fec_poison_all/src/rtl/tx_gearbox.sv",
    "build/belluno_fec_poison_all/src/rtl/transmit_path.sv",
    "build/belluno_fec_poison_all/src/rtl/syndrome_engine.sv",
    "build/belluno_fec_poison_all/src/rtl/lane_partition.sv",
    "build/belluno_fec_poison_all/src/rtl/deskew_control.sv",
    "build/belluno_fec_poison_all/src/rtl/reorder_crossbar.sv",
    "build/belluno_fec_poison_all/src/rtl/syndrome_combine.sv",
    "build/belluno_fec_poison_all/src/rtl/poison_broadcast.sv",
    "build/belluno_fec_poison_all/src/rtl/belluno_fec.sv"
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
      "build/belluno_fec_poison_all/src/tb/belluno_tb_pkg.sv",
      "build/belluno_fec_poison_all/src/tb/belluno_tb.sv"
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
  "model": "build/belluno_fec_poison_all/src/model/belluno_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "build/belluno_fec_poison_all/src/rtl/sim/fakeregfile_64x64.sv"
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
