{
  "top": "lodgepole",
  "files": [
    "rtl/lp_reset_synchronizer.sv",
    "rtl/lp_synchronizer.sv",
    "rtl/lp_clock_gate.sv",
    "rtl/lp_sram_256x64.sv",
    "rtl/lp_sram_256x256.sv",
    "rtl/lp_pe.sv",
    "rtl/lp_array.sv",
    "rtl/lp_transposer.sv",
    "rtl/lp_feed.sv",
    "rtl/lp_drain.sv",
    "rtl/lp_address_generator.sv",
    "rtl/lp_latency_monitor.sv",
    "rtl/lp_sequencer.sv",
    "rtl/lp_operand_banks.sv",
    "rtl/lp_output_banks.sv",
    "rtl/lp_fill_port.sv",
    "rtl/lp_drain_port.sv",
    "rtl/lp_descriptor_queue.sv",
    "rtl/lp_ring.sv",
    "rtl/lodgepole.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "lodgepole_tb",
    "files": [
      "tb/lodgepole_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ws",
      "+test=os",
      "+test=is",
      "+test=split",
      "+test=chain",
      "+test=ports",
      "+test=queue,handover",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=frames",
      "+test=workload",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lodgepole_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lodgepole.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ws_pass_cycles",
    "claimed": 300
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kim et al., Towards an efficient dataflow-flexible accelerator by finding optimal dataflows of DNNs"
    ]
  }
}
