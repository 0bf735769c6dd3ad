{
  "top": "trunkfish_rtr",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_sync2.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_sram_2p_64x64.sv",
    "rtl/rtr_ring_node.sv",
    "rtl/rtr_config.sv",
    "rtl/rtr_vc_buffer.sv",
    "rtl/rtr_input_port.sv",
    "rtl/rtr_local_input.sv",
    "rtl/rtr_switch_alloc.sv",
    "rtl/rtr_crossbar.sv",
    "rtl/rtr_output_port.sv",
    "rtl/trunkfish_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": [
    {
      "port": "rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "trunkfish_rtr_tb",
    "files": [
      "build/bench_src/tb/models/fakeregfile_64x64.sv",
      "build/bench_src/tb/rtr_ref_model.sv",
      "build/bench_src/tb/rtr_link_models.sv",
      "build/bench_src/tb/rtr_scoreboard.sv",
      "build/bench_src/tb/rtr_ring_master.sv",
      "build/bench_src/tb/trunkfish_rtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/route_vectors.txt"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=link_restart",
      "+test=ring",
      "+test=ring_reset",
      "+test=errors",
      "+test=routing",
      "+test=credit_loop",
      "+test=vcs",
      "+test=ring_abort",
      "+test=coord_write"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/bench_src/tb/rtr_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps_min",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
