{
  "top": "sge",
  "files": [
    "rtl/sge_clock_gate.sv",
    "rtl/sge_sync.sv",
    "rtl/sge_reset_sync.sv",
    "rtl/sge_reset_ctrl.sv",
    "rtl/sge_ingress.sv",
    "rtl/sge_addr_unit.sv",
    "rtl/sge_run_ram.sv",
    "rtl/sge_run_former.sv",
    "rtl/sge_merger.sv",
    "rtl/sge_dedup.sv",
    "rtl/sge_map_ram.sv",
    "rtl/sge_read_issue.sv",
    "rtl/sge_block_ctrl.sv",
    "rtl/sge_ar_fifo.sv",
    "rtl/sge_mc_read.sv",
    "rtl/sge_return_ram.sv",
    "rtl/sge_return_fifo.sv",
    "rtl/sge_scatter.sv",
    "rtl/sge_perm_ram.sv",
    "rtl/sge_packer.sv",
    "rtl/sge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "mc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sge_tb",
    "files": [
      "tb/sge_ref_model.sv",
      "tb/sge_tb_pkg.sv",
      "tb/sge_axi_slave.sv",
      "tb/sge_protocol_checker.sv",
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lines",
      "+test=config",
      "+test=malformed",
      "+test=read_errors",
      "+test=backpressure",
      "+test=idle",
      "+test=reset_alone",
      "+test=reset_sweep +reset=core",
      "+test=reset_sweep +reset=mc",
      "+test=reset_sweep +reset=both",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sge_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}