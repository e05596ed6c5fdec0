{
  "top": "bvh_top",
  "files": [
    "rtl/common/bvh_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/partition/bvh_partition.sv",
    "rtl/partition/climb_arbiter.sv",
    "rtl/partition/climb_exchange.sv",
    "rtl/partition/climb_union.sv",
    "rtl/partition/float_min_max.sv",
    "rtl/partition/gated_fifo.sv",
    "rtl/partition/gated_register.sv",
    "rtl/partition/leaf_loader.sv",
    "rtl/partition/node_emitter.sv",
    "rtl/partition/parent_select.sv",
    "rtl/partition/ring_port.sv",
    "rtl/top/bvh_deal.sv",
    "rtl/top/bvh_delta.sv",
    "rtl/top/bvh_fifo.sv",
    "rtl/top/bvh_input.sv",
    "rtl/top/bvh_merge.sv",
    "rtl/top/bvh_output.sv",
    "rtl/top/bvh_registers.sv",
    "rtl/top/bvh_reset.sv",
    "rtl/top/bvh_ring_stop.sv",
    "rtl/top/bvh_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bvh_top_tb",
    "files": [
      "tb/bvh_bench_pkg.sv",
      "tb/bvh_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/deep_chain.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=deep",
      "+test=keys +seed=2",
      "+test=sizes +seed=3",
      "+test=stalls +seed=4",
      "+test=stalls +seed=5",
      "+test=registers +seed=6",
      "+test=core_reset +seed=7",
      "+test=core_reset +seed=8",
      "+test=ctrl_reset +seed=9",
      "+test=resets +seed=10",
      "+test=resets +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bvh_reference.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "bvh_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bvh_top/config.tcl",
    "sdc": [
      "constraints/bvh_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
