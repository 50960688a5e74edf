{
  "top": "csa",
  "files": [
    "rtl/csa_pkg.sv",
    "rtl/csa_sync.sv",
    "rtl/csa_reset_sync.sv",
    "rtl/csa_clock_gate.sv",
    "rtl/csa_rf_128x64.sv",
    "rtl/csa_sram_256x64.sv",
    "rtl/csa_reset_ctrl.sv",
    "rtl/csa_hdr_queue.sv",
    "rtl/csa_line_buffer.sv",
    "rtl/csa_link_rx.sv",
    "rtl/csa_link_tx.sv",
    "rtl/csa_snoop_responder.sv",
    "rtl/csa_snoop_filter.sv",
    "rtl/csa_emu_rx.sv",
    "rtl/csa_emu_tx.sv",
    "rtl/csa_csr.sv",
    "rtl/csa_occ.sv",
    "rtl/csa_clock_mux.sv",
    "rtl/csa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "emu_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "emu_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csa_tb",
    "files": [
      "model/csa_ref.sv",
      "tb/csa_tb_pkg.sv",
      "tb/csa_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss_latency",
      "+test=slow_emu +emu_ns=4",
      "+test=reset_link",
      "+test=reset_emu +seed=34",
      "+test=reset_cfg",
      "+test=csr",
      "+test=order",
      "+test=writeback",
      "+test=stalled_model",
      "+test=pipeline",
      "+test=writeback +emu_ns=3 +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/csa_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/csa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
