{
  "top": "orbg_top",
  "files": [
    "rtl/orbg_gen_sequence_pkg.sv",
    "rtl/orbg_clock_gate.sv",
    "rtl/orbg_column_store.sv",
    "rtl/orbg_config.sv",
    "rtl/orbg_context.sv",
    "rtl/orbg_egress.sv",
    "rtl/orbg_egress_fifo.sv",
    "rtl/orbg_egress_output.sv",
    "rtl/orbg_gen_table.sv",
    "rtl/orbg_generator.sv",
    "rtl/orbg_hit_collector.sv",
    "rtl/orbg_ingress.sv",
    "rtl/orbg_ingress_fifo.sv",
    "rtl/orbg_ingress_framer.sv",
    "rtl/orbg_llr_buffer.sv",
    "rtl/orbg_parser.sv",
    "rtl/orbg_rank_table.sv",
    "rtl/orbg_reset_sync.sv",
    "rtl/orbg_sorter.sv",
    "rtl/orbg_spine_slot.sv",
    "rtl/orbg_sram.sv",
    "rtl/orbg_sync.sv",
    "rtl/orbg_tile.sv",
    "rtl/orbg_tile_read_port.sv",
    "rtl/orbg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.034,
      "target_ns": 2.034
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orbg_tb",
    "files": [
      "tb/orbg_tb_stream_check.sv",
      "tb/orbg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=config",
      "+test=edges",
      "+test=long",
      "+test=hits",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=fabric_reset +verilator+rand+reset+2 +verilator+seed+12",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+13",
      "+test=caps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/orbg_model.py",
  "macros": [
    "fakeram7_128x64",
    "orbg_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orbg_top.mk",
    "sdc": [
      "constraints/orbg_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
