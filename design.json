{
  "top": "egress_scheduler",
  "files": [
    "rtl/comparison.sv",
    "rtl/clock_gate.sv",
    "rtl/credit_return.sv",
    "rtl/credit_tracker.sv",
    "rtl/descriptor_ram.sv",
    "rtl/dispatch.sv",
    "rtl/error_counter.sv",
    "rtl/ingress_queue.sv",
    "rtl/matcher.sv",
    "rtl/minimum_select.sv",
    "rtl/queue_summary.sv",
    "rtl/register_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/service_tags.sv",
    "rtl/synchronizer.sv",
    "rtl/egress_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "egress_scheduler_tb",
    "files": [
      "tb/egress_scheduler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 39,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fairness",
      "+test=credit_stall",
      "+test=credits",
      "+test=ordering",
      "+test=registers",
      "+test=resets",
      "+test=link_down",
      "+test=errors",
      "+test=readout",
      "+test=matching"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/egress_scheduler.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Weighted max-min fair scheduling in input-queued crossbars, sections 3 and 4",
      "Distributed weighted fair scheduling in CICQ switches, section 4"
    ]
  }
}
