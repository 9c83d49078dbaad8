{
  "top": "voq_port",
  "files": [
    "rtl/voq_pkg.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/port/rr_pick.sv",
    "rtl/port/grant_arb.sv",
    "rtl/port/credit_table.sv",
    "rtl/port/queue_state.sv",
    "rtl/port/buf_mgr.sv",
    "rtl/port/enq_path.sv",
    "rtl/port/deq_path.sv",
    "rtl/port/link_rx.sv",
    "rtl/port/voq_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "clk_link",
      "period_ns": 1.1034,
      "target_ns": 1.1034
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crotone_voq_tb",
    "files": [
      "rtl/common/reset_bypass.sv",
      "rtl/common/regfile_128x64.sv",
      "rtl/top/noc_ingress.sv",
      "rtl/top/plane_xbar.sv",
      "rtl/top/cfg_unit.sv",
      "rtl/top/stat_unit.sv",
      "rtl/top/crotone_voq.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeregfile_128x64.sv",
      "model/voq_ref_model.sv",
      "tb/crotone_voq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random,mac_hold",
      "+test=latency",
      "+test=credit,stat",
      "+test=config,arbiter",
      "+test=reset",
      "+test=reset_crossing",
      "+test=bufmgr",
      "+test=queues",
      "+test=share_stuck",
      "+test=link_reset",
      "+test=uniform"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "model/voq_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/voq_port.settings.tcl",
    "sdc": [
      "constraints/voq_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}